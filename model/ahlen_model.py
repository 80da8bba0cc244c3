import argparse
import sys
from dataclasses import dataclass

NUM_CLASSES = 4
BEAT_BYTES = 64
LINE_DIGITS = 152

# STREAM FILE FLAGS
FLAG_LAST = 0x1
FLAG_PRESENT = 0x2
FLAG_RESET = 0x4

# INGRESS TUSER
USER_FIRST = 0x01
USER_CONTROL = 0x02

# EGRESS TUSER
ENCAPSULATED = 0x01
MISS = 0x02
NOT_VXLAN = 0x04
MALFORMED = 0x08
CONFIG_RESPONSE = 0x10
CONFIG_ERROR = 0x20
EGRESS_FIRST = 0x40

RESULT_FLAGS = {
    "encapsulated": ENCAPSULATED,
    "miss": MISS,
    "not_vxlan": NOT_VXLAN,
    "malformed": MALFORMED,
    "config": CONFIG_RESPONSE,
    "config_error": CONFIG_RESPONSE | CONFIG_ERROR,
}

# ETHERTYPES AND CODES
ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_VLAN = 0x8100
ETH_CONFIG = 0x88B5
VXLAN_PORT = 4789
SRH_TYPE = 4
HOP_LIMIT = 64

OP_WRITE = 0x01
OP_READ = 0x02
TARGET_VNI = 0x00
TARGET_BUCKET = 0x10
TARGET_SID = 0x20
TARGET_CLASS = 0x30
TARGET_SOURCE = 0x31

WORD_MASK = (1 << 128) - 1


# STREAM FILES

@dataclass
class Beat:
    data: bytes
    user: int = 0
    last: bool = False
    reset: bool = False


def decode_line(text, number):
    if len(text) != LINE_DIGITS:
        raise ValueError(f"line {number}: {len(text)} digits, expected {LINE_DIGITS}")
    value = int(text, 16)
    flags = value >> 592
    user = (value >> 576) & 0xFFFF
    keep = (value >> 512) & ((1 << 64) - 1)
    data = (value & ((1 << 512) - 1)).to_bytes(BEAT_BYTES, "little")
    if not flags & FLAG_PRESENT:
        return None
    if keep & (keep + 1):
        raise ValueError(f"line {number}: TKEEP {keep:016x} is not contiguous from byte 0")
    count = keep.bit_length()
    return Beat(data[:count], user, bool(flags & FLAG_LAST), bool(flags & FLAG_RESET))


def encode_beat(beat):
    flags = FLAG_PRESENT
    if beat.last:
        flags |= FLAG_LAST
    if beat.reset:
        flags |= FLAG_RESET
    keep = (1 << len(beat.data)) - 1
    data = int.from_bytes(beat.data, "little")
    return f"{flags:04x}{beat.user:04x}{keep:016x}{data:0128x}"


def read_stream(path):
    beats = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            beat = decode_line(text, number)
            if beat is None:
                break
            beats.append(beat)
    return beats


def write_stream(path, beats):
    with open(path, "w", newline="\n") as stream:
        for beat in beats:
            stream.write(encode_beat(beat) + "\n")


# PARSER

@dataclass
class Parsed:
    kind: str
    header_length: int = 0
    vni: int = 0
    family: int = 0
    destination: int = 0
    inner_length: int = 0


def read_field(data, offset, size):
    return int.from_bytes(data[offset:offset + size].ljust(size, b"\0"), "big")


def parse(data, beat_count, user):
    if beat_count < 2:
        return Parsed("not_vxlan")
    if user & USER_CONTROL and read_field(data, 12, 2) == ETH_CONFIG:
        return Parsed("config")

    # outer headers
    ethertype = read_field(data, 12, 2)
    if ethertype == ETH_IPV4:
        outer_tag = 0
    elif ethertype == ETH_VLAN and read_field(data, 16, 2) == ETH_IPV4:
        outer_tag = 4
    else:
        return Parsed("not_vxlan")
    if data[14 + outer_tag] != 0x45 or data[23 + outer_tag] != 17:
        return Parsed("not_vxlan")
    if read_field(data, 36 + outer_tag, 2) != VXLAN_PORT:
        return Parsed("not_vxlan")

    # inner headers
    if not data[42 + outer_tag] & 0x08:
        return Parsed("malformed")
    inner_tag = 4 if read_field(data, 62 + outer_tag, 2) == ETH_VLAN else 0
    header_length = 64 + outer_tag + inner_tag
    inner_type = read_field(data, 62 + outer_tag + inner_tag, 2)
    if inner_type == ETH_IPV4:
        family, version, needed = 0, 4, header_length + 20
    elif inner_type == ETH_IPV6:
        family, version, needed = 1, 6, header_length + 40
    else:
        return Parsed("malformed")
    if len(data) < needed or data[header_length] >> 4 != version:
        return Parsed("malformed")

    # lookup key
    vni = read_field(data, 46 + outer_tag, 3)
    if family == 0:
        destination = read_field(data, header_length + 16, 4) << 32
        inner_length = read_field(data, header_length + 2, 2)
    else:
        destination = read_field(data, header_length + 24, 8)
        inner_length = read_field(data, header_length + 4, 2) + 40
    return Parsed("vxlan", header_length, vni, family, destination, inner_length)


# HASHES

def rotl(byte, count):
    count %= 8
    return ((byte << count) | (byte >> (8 - count))) & 0xFF


def fold(key):
    address = 0
    for position, byte in enumerate(key):
        address ^= rotl(byte, position % 8)
    return address


def prefix_mask(length):
    return ((1 << length) - 1) << (64 - length)


def family_limit(length, family):
    return min(length, 32 if family == 0 else 64)


def vni_address(vni):
    return fold(vni.to_bytes(3, "big"))


def bucket_address(destination, hash_length, vni, family):
    masked = destination & prefix_mask(family_limit(hash_length, family))
    return fold(masked.to_bytes(8, "big") + vni.to_bytes(3, "big") + bytes([family]))


# TABLES

@dataclass
class Match:
    vrf: int
    bank: int
    length: int
    sid_index: int


class Tables:
    def __init__(self, num_classes=NUM_CLASSES):
        self.num_classes = num_classes
        self.reset()

    def reset(self):
        self.vni_map = [[0] * 256 for _ in range(2)]
        self.buckets = [[0] * 256 for _ in range(2 * self.num_classes)]
        self.sids = [[0] * 256 for _ in range(4)]
        self.class_lengths = [
            [32 * c // self.num_classes, 64 * c // self.num_classes]
            for c in range(self.num_classes)
        ]
        self.source_address = 0

    def hash_length(self, cls, family):
        return family_limit(self.class_lengths[cls][family], family)

    # configuration access, returning None for a packet that is not carried out
    def access(self, opcode, target, index, word):
        if opcode not in (OP_WRITE, OP_READ):
            return None
        if target in (TARGET_VNI, TARGET_VNI + 1):
            return self._word_access(self.vni_map[target - TARGET_VNI], index, opcode, word)
        if TARGET_BUCKET <= target < TARGET_BUCKET + 16:
            bank = target - TARGET_BUCKET
            if bank >= 2 * self.num_classes:
                return None
            return self._word_access(self.buckets[bank], index, opcode, word)
        if TARGET_SID <= target < TARGET_SID + 4:
            return self._word_access(self.sids[target - TARGET_SID], index, opcode, word)
        if target == TARGET_CLASS:
            if index >= self.num_classes:
                return None
            if opcode == OP_WRITE:
                self.class_lengths[index] = [word & 0x7F, (word >> 8) & 0x7F]
                return word
            ipv4, ipv6 = self.class_lengths[index]
            return ipv6 << 8 | ipv4
        if target == TARGET_SOURCE:
            if index != 0:
                return None
            if opcode == OP_WRITE:
                self.source_address = word
                return word
            return self.source_address
        return None

    @staticmethod
    def _word_access(bank, index, opcode, word):
        if opcode == OP_WRITE:
            bank[index] = word
            return word
        return bank[index]

    def find_vrf(self, vni):
        address = vni_address(vni)
        for bank in range(2):
            word = self.vni_map[bank][address]
            for entry in range(3):
                bits = word >> (37 * entry)
                if bits >> 36 & 1 and (bits >> 12) & 0xFFFFFF == vni:
                    return bits & 0xFFF
        return None

    def lookup(self, vni, family, destination):
        vrf = self.find_vrf(vni)
        if vrf is None:
            return None
        best = None
        for cls in range(self.num_classes):
            address = bucket_address(destination, self.hash_length(cls, family), vni, family)
            for way in range(2):
                bank = 2 * cls + way
                word = self.buckets[bank][address]
                prefix = word >> 64
                length = family_limit((word >> 57) & 0x7F, family)
                hit = (
                    word >> 35 & 1
                    and (word >> 56) & 1 == family
                    and (word >> 44) & 0xFFF == vrf
                    and (prefix ^ destination) & prefix_mask(length) == 0
                )
                # banks are visited in rising order, so a tie keeps the lower bank
                if hit and (best is None or length > best.length):
                    best = Match(vrf, bank, length, (word >> 36) & 0xFF)
        return best


# ENCAPSULATION

def build_header(tables, parsed, sid_index):
    sids = [tables.sids[bank][sid_index] for bank in range(3)]
    next_hop = tables.sids[3][sid_index]
    destination_mac = (next_hop >> 80) & ((1 << 48) - 1)
    source_mac = (next_hop >> 32) & ((1 << 48) - 1)
    count = next_hop & 0x3
    segments = count if count >= 2 else 1
    inner_protocol = 4 if parsed.family == 0 else 41

    ethernet = (
        destination_mac.to_bytes(6, "big")
        + source_mac.to_bytes(6, "big")
        + ETH_IPV6.to_bytes(2, "big")
    )

    srh = b""
    if segments > 1:
        srh = bytes([inner_protocol, 2 * segments, SRH_TYPE, segments - 1, segments - 1, 0, 0, 0])
        for position in range(segments):
            srh += sids[segments - 1 - position].to_bytes(16, "big")

    payload_length = (parsed.inner_length + len(srh)) & 0xFFFF
    ipv6 = (
        bytes([0x60, 0, 0, 0])
        + payload_length.to_bytes(2, "big")
        + bytes([43 if srh else inner_protocol, HOP_LIMIT])
        + tables.source_address.to_bytes(16, "big")
        + sids[0].to_bytes(16, "big")
    )
    return ethernet + ipv6 + srh


# BEAT PACKING

def pack(data, user):
    beats = []
    for offset in range(0, len(data), BEAT_BYTES):
        chunk = data[offset:offset + BEAT_BYTES]
        beats.append(Beat(chunk, user if offset == 0 else 0, offset + BEAT_BYTES >= len(data)))
    return beats


# GATEWAY

@dataclass
class Result:
    first_beat: int
    kind: str
    vni: int = None
    vrf: int = None
    bank: int = None
    sid_index: int = None
    word: int = None
    beats_out: int = 0


class Gateway:
    def __init__(self, num_classes=NUM_CLASSES):
        self.tables = Tables(num_classes)

    def reset(self):
        self.tables.reset()

    def process(self, beats, first_beat=0):
        for beat in beats[:-1]:
            if len(beat.data) != BEAT_BYTES:
                raise ValueError(f"beat {first_beat}: partial TKEEP before the packet's last beat")
        if not beats[-1].data:
            raise ValueError(f"beat {first_beat}: last beat has no byte enabled")
        data = b"".join(beat.data for beat in beats)
        user = beats[0].user
        parsed = parse(data, len(beats), user)
        result = Result(first_beat, parsed.kind)
        out = data

        if parsed.kind == "config":
            word = int.from_bytes(data[18:34], "big")
            answer = self.tables.access(data[14], data[15], data[16], word)
            if answer is None:
                result.kind = "config_error"
            else:
                result.word = answer & WORD_MASK
                if data[14] == OP_READ:
                    out = data[:18] + result.word.to_bytes(16, "big") + data[34:]

        elif parsed.kind == "vxlan":
            result.vni = parsed.vni
            match = self.tables.lookup(parsed.vni, parsed.family, parsed.destination)
            if match is None:
                result.kind = "miss"
                result.vrf = self.tables.find_vrf(parsed.vni)
            else:
                result.kind = "encapsulated"
                result.vrf, result.bank, result.sid_index = match.vrf, match.bank, match.sid_index
                out = build_header(self.tables, parsed, match.sid_index) + data[parsed.header_length:]

        egress_user = RESULT_FLAGS[result.kind] | EGRESS_FIRST | (user & 0xFF00)
        packed = pack(out, egress_user)
        result.beats_out = len(packed)
        return packed, result


def run(beats, num_classes=NUM_CLASSES):
    gateway = Gateway(num_classes)
    marks = [index for index, beat in enumerate(beats) if beat.reset]
    bounds = [0] + marks + [len(beats)]
    out, results = [], []
    waiting = True

    for segment in range(len(bounds) - 1):
        index, end = bounds[segment], bounds[segment + 1]
        while index < end:
            if waiting and not beats[index].user & USER_FIRST:
                index += 1
                continue
            waiting = False

            # a packet cut by the next mark is taken whole, as with no reset
            last = index
            while last < len(beats) and not beats[last].last:
                last += 1
            if last == len(beats):
                raise ValueError(f"beat {index}: the stream ends inside a packet")
            packed, result = gateway.process(beats[index:last + 1], index)
            out += packed
            results.append(result)
            index = last + 1

        if segment < len(marks):
            out.append(Beat(b"", reset=True))
            gateway.reset()
            waiting = True
    return out, results


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Ahlen-GW reference model")
    parser.add_argument("stimulus", help="NAME.stim.hex")
    parser.add_argument("-o", "--output", required=True, help="NAME.exp.hex")
    parser.add_argument("--classes", type=int, choices=range(1, 9), default=NUM_CLASSES)
    args = parser.parse_args(argv)

    beats = read_stream(args.stimulus)
    out, results = run(beats, args.classes)
    write_stream(args.output, out)

    counts = {}
    for result in results:
        counts[result.kind] = counts.get(result.kind, 0) + 1
    summary = " ".join(f"{kind}={counts[kind]}" for kind in RESULT_FLAGS if kind in counts)
    print(f"{args.stimulus}: {len(beats)} beats in, {len(out)} lines out, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
