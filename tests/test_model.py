import subprocess
import sys
from itertools import zip_longest
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import ahlen_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


# HELPERS

def octets(text):
    return bytes.fromhex(text.replace(" ", ""))


def beats_of(frame, user, reset_at=None):
    chunks = [frame[offset:offset + 64] for offset in range(0, len(frame), 64)]
    return [
        model.Beat(chunk, user if number == 0 else 0, number == len(chunks) - 1, number == reset_at)
        for number, chunk in enumerate(chunks)
    ]


def config(opcode, target, index, word, length=128):
    head = octets("00cc00000001 00dd00000002 88b5") + bytes([opcode, target, index, 0])
    head += word.to_bytes(16, "big")
    return beats_of(head + bytes(range(length - len(head))), 0x0003)


def packets(out):
    found, current = [], None
    for beat in out:
        if beat.reset:
            found.append("reset")
            continue
        if beat.user & model.EGRESS_FIRST:
            current = [beat.user, b""]
            found.append(current)
        current[1] += beat.data
    return found


def compare(expected_lines, actual_lines):
    differences = []
    for number, (want, got) in enumerate(zip_longest(expected_lines, actual_lines), 1):
        if want is None or got is None:
            differences.append(f"line {number}: stream lengths differ")
            break
        want_value, got_value = int(want, 16), int(got, 16)
        keep = (want_value >> 512) & ((1 << 64) - 1)
        data_mask = int.from_bytes(b"".join(b"\xff" if keep >> i & 1 else b"\0" for i in range(64)), "little")
        header_mask = ((1 << 96) - 1) << 512
        if (want_value ^ got_value) & (header_mask | data_mask):
            differences.append(f"line {number}: expected {want[:24]}..., got {got[:24]}...")
    return differences


# HAND-COMPUTED HASHES

def test_hashes():
    # VNI 0x123456: 0x12 ^ rotl(0x34,1)=0x68 ^ rotl(0x56,2)=0x59
    assert model.vni_address(0x123456) == 0x23
    # 10.1.1.0 under /24, VNI 0x123456, IPv4: 0x0a ^ 0x02 ^ 0x04 ^ 0x12 ^ 0x68 ^ 0x59
    assert model.bucket_address(0x0A010101 << 32, 24, 0x123456, 0) == 0x2F
    # 2001:db8:0:1:: under /48, IPv6: 0x20 ^ 0x02 ^ 0x34 ^ 0xc5 ^ 0x23 ^ rotl(1,3)
    assert model.bucket_address(0x20010DB800000001, 48, 0x123456, 1) == 0xF8
    # same route under VNI 0x000777: the VNI bytes cancel the prefix bytes
    assert model.vni_address(0x000777) == 0xD3
    assert model.bucket_address(0x20010DB800000001, 48, 0x000777, 1) == 0x08
    # hash lengths above the family width act as the width
    wide = model.bucket_address(0x0A010101 << 32, 40, 0x123456, 0)
    assert wide == model.bucket_address(0x0A010101 << 32, 32, 0x123456, 0)


# ONE-SID IPV4 HIT

OUTER = octets("00aa00000001 00bb00000002 0800") + octets("4500 0072 0000 4000 4011 0000 c0000201 c6336407")
UDP_VXLAN = octets("c000 12b5 005e 0000") + octets("08 000000 123456 00")
INNER_IPV4 = octets("020000000001 020000000002 0800") + octets("4500 0040 0001 0000 4011 0000 ac140001 0a010101")


def one_sid_setup():
    stream = []
    stream += config(0x01, 0x00, 0x23, 1 << 36 | 0x123456 << 12 | 0x00A)
    stream += config(0x01, 0x16, 0x2F, 0x0A010100000000003000A07800000000)
    stream += config(0x01, 0x20, 0x07, 0xFC000000000000000000000000000010)
    stream += config(0x01, 0x23, 0x07, 0x0200000000AA0200000000BB00000001)
    stream += config(0x01, 0x31, 0x00, 0x20010DB8000000000000000000000001)
    return stream


def test_one_sid_ipv4_header():
    frame = OUTER + UDP_VXLAN + INNER_IPV4 + bytes(range(44))
    assert len(frame) == 128
    out, results = model.run(one_sid_setup() + beats_of(frame, 0x5A01))
    header = octets(
        "0200000000aa 0200000000bb 86dd"
        "6000 0000 0040 04 40"
        "20010db8 00000000 00000000 00000001"
        "fc000000 00000000 00000000 00000010"
    )
    assert results[-1].kind == "encapsulated" and results[-1].sid_index == 7 and results[-1].bank == 6
    last = out[-2:]
    assert last[0].user == 0x5A41 and last[1].user == 0
    assert [len(beat.data) for beat in last] == [64, 54] and [beat.last for beat in last] == [False, True]
    assert last[0].data + last[1].data == header + frame[64:]


def test_miss_and_classes():
    frame = OUTER + UDP_VXLAN + INNER_IPV4 + bytes(range(44))
    other = frame[:80] + b"\x0a\x02\x01\x01" + frame[84:]
    unknown = frame[:46] + b"\x12\x34\x57" + frame[49:]
    tenant = config(0x01, 0x31, 0x00, 0)
    tenant[0].user = 0x0001
    stream = one_sid_setup() + beats_of(other, 0x0101) + beats_of(unknown, 0x0201) + tenant
    stream += beats_of(frame[:64], 0x0303) + beats_of(frame[:90], 0x0401) + beats_of(frame, 0x0501)
    out, results = model.run(stream)
    kinds = [result.kind for result in results[5:]]
    assert kinds == ["miss", "miss", "not_vxlan", "not_vxlan", "encapsulated", "encapsulated"]
    users = [found[0] for found in packets(out)[5:]]
    assert users == [0x0142, 0x0242, 0x0044, 0x0344, 0x0441, 0x0541]
    assert packets(out)[7][1] == tenant[0].data + tenant[1].data


# THREE-SID IPV6 HIT WITH BOTH TAGS

def test_three_sid_ipv6_srh():
    sids = [0xFC00 << 112 | 0x10000, 0xFC00 << 112 | 0x20000, 0xFC00 << 112 | 0x30000]
    stream = []
    stream += config(0x01, 0x01, 0xD3, (1 << 36 | 0x000777 << 12 | 0x0B5) << 74)
    # prefix 2001:db8:0:1::/64, IPv6, VRF 0x0b5, SID list 0x42, valid
    stream += config(0x01, 0x17, 0x08, 0x20010DB800000001810B542800000000)
    for bank in range(3):
        stream += config(0x01, 0x20 + bank, 0x42, sids[bank])
    stream += config(0x01, 0x23, 0x42, 0x0200000000CC0200000000DD00000003)

    frame = (
        octets("00aa00000001 00bb00000002 8100 0064 0800")
        + octets("4500 0092 0000 4000 4011 0000 c0000201 c6336407")
        + octets("c000 12b5 007e 0000") + octets("0c 000000 000777 00")
        + octets("020000000001 020000000002 8100 0065 86dd")
        + octets("6000 0000 0030 11 40") + bytes(15) + b"\x01" + octets("20010db8000000010000000000000099")
        + bytes(range(48))
    )
    assert len(frame) == 160
    out, results = model.run(stream + beats_of(frame, 0x0001))
    assert results[-1].kind == "encapsulated" and results[-1].bank == 7
    header = octets(
        "0200000000cc 0200000000dd 86dd"
        "6000 0000 0090 2b 40" + "00" * 16 + "fc000000 00000000 00000000 00010000"
        "29 06 04 02 02 00 0000"
        "fc000000 00000000 00000000 00030000"
        "fc000000 00000000 00000000 00020000"
        "fc000000 00000000 00000000 00010000"
    )
    user, data = packets(out)[-1]
    assert user == 0x0041
    assert data == header + frame[72:]
    assert [len(beat.data) for beat in out[-4:]] == [64, 64, 64, 6]


# CONFIGURATION AND RESET

def test_config_reads_and_errors():
    stream = config(0x02, 0x30, 2, 0) + config(0x01, 0x30, 1, 0xFFFF << 112 | 0xC4A8)
    stream += config(0x02, 0x30, 1, 0)
    stream += config(0x02, 0x31, 0, 0) + config(0x01, 0x18, 0, 1) + config(0x02, 0x30, 4, 0)
    stream += config(0x01, 0x31, 1, 5) + config(0x04, 0x31, 0, 5) + config(0x02, 0x31, 0, 0)
    out, results = model.run(stream)
    assert [result.kind for result in results] == ["config"] * 4 + ["config_error"] * 4 + ["config"]
    found = packets(out)
    assert found[0][1][18:34] == (0x2010).to_bytes(16, "big")
    assert found[2][1][18:34] == (0x4428).to_bytes(16, "big")
    assert found[8][1][18:34] == bytes(16)
    assert [user & 0xFF for user, _ in found] == [0x50] * 4 + [0x70] * 4 + [0x50]
    assert found[4][1] == b"".join(beat.data for beat in stream[8:10])


def test_reset_mark_drops_tail():
    frame = OUTER + UDP_VXLAN + INNER_IPV4 + bytes(range(44))
    cut = beats_of(frame + bytes(64), 0x0701, reset_at=1)
    cut[2].user = 0x0002
    stream = one_sid_setup() + cut + beats_of(frame, 0x0801) + config(0x02, 0x31, 0, 0)
    out, results = model.run(stream)
    found = packets(out)
    assert found[5][0] == 0x0741 and found[6] == "reset"
    assert found[7][0] == 0x0842 and found[8][1][18:34] == bytes(16)
    assert [result.first_beat for result in results[-3:]] == [10, 13, 15]


# FILES AND THE COMPARISON ITSELF

def test_line_encoding():
    beat = model.Beat(b"\x01\x02", 0x1241, True)
    line = model.encode_beat(beat)
    assert line == "0003" + "1241" + "0000000000000003" + "0" * 124 + "0201"
    assert model.decode_line(line, 1) == beat


def test_compare_detects_wrong_byte():
    frame = OUTER + UDP_VXLAN + INNER_IPV4 + bytes(range(44))
    out, _ = model.run(one_sid_setup() + beats_of(frame, 0x0001))
    lines = [model.encode_beat(beat) for beat in out]
    assert compare(lines, lines) == []

    wrong = list(lines)
    bad = model.Beat(bytearray(out[-1].data), out[-1].user, out[-1].last)
    bad.data[40] ^= 0x10
    wrong[-1] = model.encode_beat(model.Beat(bytes(bad.data), bad.user, bad.last))
    assert len(compare(lines, wrong)) == 1
    assert len(compare(lines, lines[:-1])) == 1

    # bytes outside TKEEP are not compared
    value = int(lines[-1], 16) | 0xFF << (8 * 60)
    assert compare(lines, lines[:-1] + [f"{value:0152x}"]) == []


def test_committed_cases_match_model(tmp_path):
    stimuli = sorted(CASES.glob("*.stim.hex"))
    assert stimuli, "no committed cases"
    for stim in stimuli:
        exp = stim.with_name(stim.name.replace(".stim.", ".exp."))
        out = tmp_path / exp.name
        subprocess.run([sys.executable, str(ROOT / "model" / "ahlen_model.py"), str(stim), "-o", str(out)],
                       check=True, capture_output=True)
        assert compare(exp.read_text().split(), out.read_text().split()) == [], exp.name
        assert out.read_bytes() == exp.read_bytes(), exp.name


def test_generator_rebuilds_cases(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    built = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert built == sorted(path.name for path in CASES.glob("*.hex"))
    for name in built:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
