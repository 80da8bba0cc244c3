import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import ahlen_model as model  # noqa: E402

CLASSES = 4

# STREAM FILE FLAGS AND TUSER
LAST = 0x1
PRESENT = 0x2
RESET = 0x4
FIRST = 0x01
CONTROL = 0x02

# CONFIGURATION CODES
WRITE = 0x01
READ = 0x02
VNI_BANK = 0x00
BUCKET_BANK = 0x10
SID_BANK = 0x20
CLASS_REGISTER = 0x30
SOURCE_REGISTER = 0x31


def ipv4(text):
    return int.from_bytes(bytes(int(part) for part in text.split(".")), "big")


def ipv6(text):
    head, _, tail = text.partition("::")
    head_groups = [int(group, 16) for group in head.split(":") if group]
    tail_groups = [int(group, 16) for group in tail.split(":") if group]
    groups = head_groups + [0] * (8 - len(head_groups) - len(tail_groups)) + tail_groups
    value = 0
    for group in groups:
        value = value << 16 | group
    return value


def mask64(length):
    return ((1 << length) - 1) << (64 - length)


def cap(length, family):
    return min(length, 32 if family == 0 else 64)


# HASHES, AS SOFTWARE COMPUTES THEM

def fold_address(key):
    address = 0
    for position, byte in enumerate(key):
        turn = position % 8
        address ^= ((byte << turn) & 0xFF) | (byte >> (8 - turn))
    return address


def vni_hash(vni):
    return fold_address(vni.to_bytes(3, "big"))


def bucket_hash(key, hash_length, vni, family):
    masked = key & mask64(cap(hash_length, family))
    return fold_address(masked.to_bytes(8, "big") + vni.to_bytes(3, "big") + bytes([family]))


# PACKET BUILDERS

def ethernet(destination, source, ethertype, tag=None):
    header = destination.to_bytes(6, "big") + source.to_bytes(6, "big")
    if tag is not None:
        header += (0x8100).to_bytes(2, "big") + tag.to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def checksum(header):
    total = sum(int.from_bytes(header[i:i + 2], "big") for i in range(0, len(header), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total & 0xFFFF).to_bytes(2, "big")


def ipv4_header(source, destination, protocol, total_length, ident=0, first_byte=0x45, options=b""):
    header = (
        bytes([first_byte, 0])
        + total_length.to_bytes(2, "big")
        + ident.to_bytes(2, "big")
        + (0x4000).to_bytes(2, "big")
        + bytes([64, protocol, 0, 0])
        + source.to_bytes(4, "big")
        + destination.to_bytes(4, "big")
        + options
    )
    return header[:10] + checksum(header) + header[12:]


def ipv6_header(source, destination, next_header, payload_length, first_byte=0x60):
    return (
        bytes([first_byte, 0, 0, 0])
        + payload_length.to_bytes(2, "big")
        + bytes([next_header, 64])
        + source.to_bytes(16, "big")
        + destination.to_bytes(16, "big")
    )


def udp_header(source_port, destination_port, length):
    ports = source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
    return ports + length.to_bytes(2, "big") + b"\0\0"


def vxlan_header(vni, flags=0x08):
    return bytes([flags, 0, 0, 0]) + vni.to_bytes(3, "big") + b"\0"


def inner_packet(rng, family, destination, length, first_byte=None, options=b""):
    if family == 0:
        header = ipv4_header(ipv4("172.20.0.0") | rng.randrange(1 << 16), destination, 17, length,
                             rng.randrange(1 << 16), first_byte or (0x45 + len(options) // 4), options)
    else:
        header = ipv6_header(ipv6("fd00:1::") | rng.randrange(1 << 32), destination, 17, length - 40,
                             first_byte or 0x60)
    return header + rng.randbytes(max(0, length - len(header)))


@dataclass
class Frame:
    vni: int
    family: int
    destination: int
    outer_tag: int = None
    inner_tag: int = None
    flags: int = 0x08
    inner_type: int = None
    first_byte: int = None
    padding: int = 0
    options: bytes = b""

    @property
    def header_length(self):
        return 64 + (4 if self.outer_tag is not None else 0) + (4 if self.inner_tag is not None else 0)

    @property
    def key(self):
        return self.destination << 32 if self.family == 0 else self.destination >> 64


def vxlan_frame(rng, spec, length, cut=None):
    inner_length = length - spec.header_length - spec.padding
    inner_type = spec.inner_type or (0x0800 if spec.family == 0 else 0x86DD)
    inner = (
        ethernet(0x020000000000 | rng.randrange(1 << 24), 0x020000000000 | rng.randrange(1 << 24),
                 inner_type, spec.inner_tag)
        + inner_packet(rng, spec.family, spec.destination, inner_length, spec.first_byte, spec.options)
        + bytes(spec.padding)
    )
    udp_length = 16 + len(inner)
    frame = (
        ethernet(0x00AA00000001, 0x00BB00000002, 0x0800, spec.outer_tag)
        + ipv4_header(ipv4("192.0.2.1"), ipv4("198.51.100.7"), 17, 20 + udp_length, rng.randrange(1 << 16))
        + udp_header(49152 + rng.randrange(16384), 4789, udp_length)
        + vxlan_header(spec.vni, spec.flags)
        + inner
    )
    assert len(frame) == length
    return frame if cut is None else frame[:cut]


def config_frame(rng, opcode, target, index, word, length=128, reserved=0):
    head = (
        ethernet(0x00CC00000001, 0x00DD00000002, 0x88B5)
        + bytes([opcode, target, index, reserved])
        + word.to_bytes(16, "big")
    )
    return head + rng.randbytes(length - len(head))


# STREAM

@dataclass
class Intent:
    kind: str
    sid: int = None
    word: int = None


class Stream:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.beats = []
        self.intents = {}
        self.marks = 0

    def add(self, frame, intent, control=False, first=True, reserved=0, carried=None,
            reset_at=None, tail_user=0):
        start = len(self.beats)
        if carried is None:
            carried = len(self.intents) & 0xFF
        user = carried << 8 | reserved << 2 | (CONTROL if control else 0) | (FIRST if first else 0)
        chunks = [frame[offset:offset + 64] for offset in range(0, len(frame), 64)]
        for number, chunk in enumerate(chunks):
            flags = PRESENT
            if number == len(chunks) - 1:
                flags |= LAST
            if number == reset_at:
                flags |= RESET
                self.marks += 1
            self.beats.append((flags, user if number == 0 else tail_user, chunk))
        self.intents[start] = intent

    def lines(self):
        for flags, user, chunk in self.beats:
            keep = (1 << len(chunk)) - 1
            data = int.from_bytes(chunk, "little")
            yield f"{flags:04x}{user:04x}{keep:016x}{data:0128x}"


# TABLES, AS SOFTWARE KEEPS THEM

def vni_entry(vni, vrf, valid=1):
    return valid << 36 | vni << 12 | vrf


def bucket_word(prefix, length, family, vrf, sid, valid=1, spare=0):
    return prefix << 64 | length << 57 | family << 56 | vrf << 44 | sid << 36 | valid << 35 | spare


@dataclass
class Route:
    vrf: int
    family: int
    prefix: int
    length: int
    sid: int
    placements: dict = field(default_factory=dict)


class Driver:
    def __init__(self, stream):
        self.stream = stream
        self.rng = stream.rng
        self.reset()

    def reset(self):
        self.words = {}
        self.lengths = [[32 * c // CLASSES, 64 * c // CLASSES] for c in range(CLASSES)]
        self.source = 0
        self.routes = []

    # raw access
    def stored(self, target, index):
        if target == CLASS_REGISTER:
            return self.lengths[index][1] << 8 | self.lengths[index][0]
        if target == SOURCE_REGISTER:
            return self.source
        return self.words.get((target, index), 0)

    def write(self, target, index, word, length=128, reserved=0, carried=None):
        frame = config_frame(self.rng, WRITE, target, index, word, length, reserved)
        self.stream.add(frame, Intent("config"), control=True, carried=carried)
        if target == CLASS_REGISTER:
            self.lengths[index] = [word & 0x7F, (word >> 8) & 0x7F]
        elif target == SOURCE_REGISTER:
            self.source = word
        else:
            self.words[(target, index)] = word
            if BUCKET_BANK <= target < BUCKET_BANK + 2 * CLASSES:
                self._forget(target - BUCKET_BANK, index)

    def read(self, target, index, length=128, reserved=0, junk=0):
        frame = config_frame(self.rng, READ, target, index, junk, length, reserved)
        self.stream.add(frame, Intent("config", word=self.stored(target, index)), control=True)

    def refuse(self, opcode, target, index, word=0, length=128):
        frame = config_frame(self.rng, opcode, target, index, word, length)
        self.stream.add(frame, Intent("config_error"), control=True)

    def _evict(self, bank, address):
        for other in list(self.routes):
            if set(other.placements.values()) == {(bank, address)}:
                self.routes.remove(other)

    def _forget(self, bank, address):
        for route in self.routes:
            for vni, place in list(route.placements.items()):
                if place == (bank, address):
                    del route.placements[vni]

    # vni map
    def vrf_of(self, vni):
        address = vni_hash(vni)
        for bank in range(2):
            word = self.words.get((VNI_BANK + bank, address), 0)
            for entry in range(3):
                bits = word >> (37 * entry) & ((1 << 37) - 1)
                if bits >> 36 and (bits >> 12) & 0xFFFFFF == vni:
                    return bits & 0xFFF
        return None

    def vnis_of(self, vrf):
        found = []
        for (target, _), word in sorted(self.words.items()):
            if target > VNI_BANK + 1:
                continue
            for entry in range(3):
                bits = word >> (37 * entry) & ((1 << 37) - 1)
                vni = (bits >> 12) & 0xFFFFFF
                if bits >> 36 and vni not in found and self.vrf_of(vni) == vrf:
                    found.append(vni)
        return found

    def map_vni(self, vni, vrf, valid=1, slot=None, install=True):
        address = vni_hash(vni)
        slots = [slot] if slot else [(bank, entry) for bank in range(2) for entry in range(3)]
        for bank, entry in slots:
            word = self.words.get((VNI_BANK + bank, address), self.rng.randrange(1 << 17) << 111)
            if slot or not word >> (37 * entry + 36) & 1:
                word &= ~(((1 << 37) - 1) << (37 * entry))
                self.write(VNI_BANK + bank, address, word | vni_entry(vni, vrf, valid) << (37 * entry))
                break
        else:
            raise RuntimeError(f"VNI map full at address {address:#x}")
        if install and valid:
            for route in self.routes:
                if route.vrf == vrf and vni not in route.placements:
                    self._place(route, vni)

    # prefix buckets
    def hash_length(self, cls, family):
        return cap(self.lengths[cls][family], family)

    def add_route(self, vrf, family, prefix, length, sid, classes=None, way=None, vnis=None, replace=False):
        route = Route(vrf, family, prefix & mask64(cap(length, family)), length, sid)
        for vni in (self.vnis_of(vrf) if vnis is None else vnis):
            if not self._place(route, vni, classes, way, replace):
                for bank, address in route.placements.values():
                    self.write(BUCKET_BANK + bank, address, 0)
                raise RuntimeError(f"no free bucket for {prefix:#x}/{length} VNI {vni}")
        self.routes.append(route)
        return route

    def _place(self, route, vni, classes=None, way=None, replace=False):
        if classes is None:
            classes = sorted(
                (c for c in range(CLASSES) if self.hash_length(c, route.family) <= route.length),
                key=lambda c: -self.hash_length(c, route.family),
            )
        for cls in classes:
            address = bucket_hash(route.prefix, self.hash_length(cls, route.family), vni, route.family)
            for choice in ([way] if way is not None else [0, 1]):
                bank = 2 * cls + choice
                if self.words.get((BUCKET_BANK + bank, address), 0) >> 35 & 1:
                    if not replace:
                        continue
                    self._evict(bank, address)
                spare_prefix = self.rng.randrange(1 << 64) & ~mask64(cap(route.length, route.family))
                word = bucket_word(route.prefix | spare_prefix, route.length, route.family, route.vrf,
                                   route.sid, spare=self.rng.randrange(1 << 35))
                self.write(BUCKET_BANK + bank, address, word)
                route.placements[vni] = (bank, address)
                return True
        return False

    def delete_route(self, route):
        for bank, address in list(route.placements.values()):
            self.write(BUCKET_BANK + bank, address, 0)
        self.routes.remove(route)

    def set_class(self, cls, ipv4_length, ipv6_length, extra=0, rehash=True):
        self.write(CLASS_REGISTER, cls, extra | ipv6_length << 8 | ipv4_length)
        if rehash:
            moved = [route for route in self.routes
                     if any(bank // 2 == cls for bank, _ in route.placements.values())]
            for route in moved:
                for bank, address in list(route.placements.values()):
                    self.write(BUCKET_BANK + bank, address, 0)
            for route in moved:
                for vni in self.vnis_of(route.vrf):
                    self._place(route, vni)

    # sid lists and source
    def sid_list(self, index, sids, destination_mac, source_mac, count=None):
        if count is None:
            count = len(sids) if len(sids) > 1 else self.rng.randrange(2)
        for bank in range(3):
            value = sids[bank] if bank < len(sids) else self.rng.randrange(1 << 128)
            self.write(SID_BANK + bank, index, value)
        spare = self.rng.randrange(1 << 30) << 2
        self.write(SID_BANK + 3, index, destination_mac << 80 | source_mac << 32 | spare | count)

    def set_source(self, address):
        self.write(SOURCE_REGISTER, 0, address)

    # traffic
    def hits(self, vni, family, key):
        vrf = self.vrf_of(vni)
        found = []
        for route in self.routes:
            place = route.placements.get(vni)
            length = cap(route.length, family)
            if vrf is None or route.vrf != vrf or route.family != family or place is None:
                continue
            if (key ^ route.prefix) & mask64(length):
                continue
            bank, address = place
            if bucket_hash(route.prefix, self.hash_length(bank // 2, family), vni, family) != address:
                continue
            found.append((length, bank, route.sid))
        return sorted(found, key=lambda hit: (-hit[0], hit[1]))

    def expect(self, vni, family, key):
        found = self.hits(vni, family, key)
        return Intent("encapsulated", sid=found[0][2]) if found else Intent("miss")

    def send(self, spec, length=128, intent=None, **options):
        frame = vxlan_frame(self.rng, spec, length)
        if intent is None:
            intent = self.expect(spec.vni, spec.family, spec.key)
        self.stream.add(frame, intent, **options)


# COMMON SET-UP

def sid_value(index, position):
    return ipv6("fc00::") | index << 96 | (position + 1) << 80 | 0x5EED


def mac_of(index, role):
    return 0x020000000000 | role << 32 | index


def install_lists(driver, indexes, counts):
    for index in indexes:
        count = counts(index)
        sids = [sid_value(index, position) for position in range(count)]
        driver.sid_list(index, sids, mac_of(index, 0xA0), mac_of(index, 0xB0))


def install_tenant_routes(driver, vrf, base, sid_base):
    # overlapping routes of one VRF, IPv4 and IPv6
    driver.add_route(vrf, 0, 0, 0, sid_base)
    driver.add_route(vrf, 1, 0, 0, sid_base)
    driver.add_route(vrf, 0, base << 32, 8, sid_base + 1)
    driver.add_route(vrf, 0, (base | 0x00010000) << 32, 16, sid_base + 2)
    driver.add_route(vrf, 0, (base | 0x00010100) << 32, 24, sid_base + 3)
    driver.add_route(vrf, 1, ipv6("2001:db8::") >> 64, 32, sid_base + 4)
    driver.add_route(vrf, 1, ipv6("2001:db8:0:1::") >> 64, 64, sid_base + 5)


def random_tags(rng, weight=0.2):
    outer = rng.randrange(1, 4095) if rng.random() < weight else None
    inner = rng.randrange(1, 4095) if rng.random() < weight else None
    return outer, inner


def tenant_destination(rng, family, base):
    if family == 0:
        choices = [base | 0x00010101, base | 0x00010203, base | 0x00020304, (base ^ 0x01000000) | 0x0405]
        return rng.choice(choices)
    upper = rng.choice([ipv6("2001:db8:0:1::"), ipv6("2001:db8:7:2::"), ipv6("2001:db9::")]) >> 64
    return upper << 64 | rng.randrange(1 << 64)


def vni_at(address, low_bytes):
    # the VNI hash is linear, so the top byte can be solved for any address
    return (address ^ vni_hash(low_bytes)) << 16 | low_bytes


def spare_vni_address(driver, start, taken=()):
    used = {index for target, index in driver.words if target <= VNI_BANK + 1} | set(taken)
    for offset in range(256):
        address = (start + offset) & 0xFF
        if address not in used:
            return address
    raise RuntimeError("no free VNI map address")


def frame_for_key(rng, vni, family, key):
    destination = key >> 32 if family == 0 else key << 64 | rng.randrange(1 << 64)
    return Frame(vni, family, destination)


def flipped(rng, key, position, width):
    # invert one bit of the key and draw the bits after it
    after = mask64(width) & ~mask64(position + 1)
    return (key ^ 1 << (63 - position)) & ~after | rng.randrange(1 << 64) & after


def class_zero_free(driver, vni):
    buckets = [(bank, bucket_hash(0, 0, vni, family)) for bank in (0, 1) for family in (0, 1)]
    return not any(driver.words.get((BUCKET_BANK + bank, bucket), 0) >> 35 & 1 for bank, bucket in buckets)


def bucket_owner(driver, bank, address):
    for route in driver.routes:
        if (bank, address) in route.placements.values():
            return route
    return None


# CASES

def case_workload():
    stream = Stream(101)
    driver = Driver(stream)
    rng = stream.rng
    driver.set_source(ipv6("2001:db8:ffff::1"))
    install_lists(driver, range(16), lambda index: 1)
    vnis = [0x001000 + 17 * k for k in range(8)]
    for k, vni in enumerate(vnis):
        driver.map_vni(vni, k + 1)
    for k in range(8):
        install_tenant_routes(driver, k + 1, ipv4("10.0.0.0") + (k << 24), 2 * k)

    for number in range(1100):
        k = rng.randrange(8)
        family = 1 if number % 4 == 3 else 0
        destination = tenant_destination(rng, family, ipv4("10.0.0.0") + (k << 24))
        outer, inner = random_tags(rng, 0.1)
        spec = Frame(vnis[k], family, destination, outer, inner)
        intent = driver.expect(spec.vni, family, spec.key)
        assert intent.kind == "encapsulated"
        driver.send(spec, 128, intent)

    # The traffic below follows the packets that the throughput window
    # measures and leaves the window as it was. No packet leaves with more
    # beats than it came with, so every packet keeps the latency of one with
    # nothing ahead, and the bench holds each to its limit.
    lists = {1: 16, 2: 17, 3: 18}
    tail_vni = 0x002000
    install_lists(driver, lists.values(), lambda index: index - 15)
    driver.map_vni(tail_vni, 9)
    for count, index in lists.items():
        driver.add_route(9, 1, (ipv6("2001:db8:a00::") | count << 80) >> 64, 48, index)

    def hit(count, length):
        grown = length - 64 + (54, 94, 110)[count - 1]
        assert -(-grown // 64) <= -(-length // 64)
        spec = Frame(tail_vni, 1, ipv6("2001:db8:a00::") | count << 80 | rng.randrange(1 << 80))
        intent = driver.expect(spec.vni, 1, spec.key)
        assert intent.sid == lists[count]
        driver.send(spec, length, intent)

    def other(choice):
        if choice == 0:
            driver.send(Frame(tail_vni, 1, ipv6("2001:db8:bad::") | rng.randrange(1 << 64)), 128,
                        Intent("miss"))
        elif choice == 1:
            stream.add(rng.randbytes(rng.randrange(1, 65)), Intent("not_vxlan"))
        else:
            driver.read(SID_BANK + 3, lists[1])

    # two-SID hits of 150 bytes, whose 22-byte last beat joins the beat before
    for _ in range(300):
        hit(2, 150)
        hit(1, 128)

    # every length whose last input beat falls into the last output beat
    # with bytes of the beat before, ahead of a one-SID hit. A one-SID hit of
    # such a length leaves a beat shorter than it came, so a cycle lost behind
    # it shows only while the egress is behind.
    for count, reach in ((1, 10), (2, 34), (3, 18)):
        for tail in range(1, reach + 1):
            hit(count, 128 + tail)
            hit(1, 128)

    # three-, two- and one-SID hits in turn, no input growing on the way out
    for _ in range(100):
        hit(3, 129)
        hit(2, 129)
        hit(1, 128)

    # misses, other traffic and configuration reads between the hits
    for number in range(24):
        hit(1 + number % 3, 128 + 1 + number % 10)
        for choice in range(number % 3 + 1):
            other((number + choice) % 3)
        hit(1, 128)
    return stream


def case_onebeat():
    stream = Stream(202)
    driver = Driver(stream)
    rng = stream.rng
    install_lists(driver, range(4), lambda index: 1 + index % 3)
    driver.map_vni(0x00ABCD, 9)
    install_tenant_routes(driver, 9, ipv4("10.0.0.0"), 0)

    def one_beat_frame():
        style = rng.randrange(4)
        if style == 0:
            spec = Frame(0x00ABCD, 0, ipv4("10.1.1.1"))
            return vxlan_frame(rng, spec, 128, cut=rng.randrange(1, 65)), False
        if style == 1:
            frame = config_frame(rng, WRITE, SOURCE_REGISTER, 0, rng.randrange(1 << 128), 64)
            return frame[:rng.randrange(34, 65)], True
        return rng.randbytes(rng.randrange(1, 65)), rng.random() < 0.3

    for _ in range(200):
        frame, control = one_beat_frame()
        stream.add(frame, Intent("not_vxlan"), control=control, carried=rng.randrange(256))

    for _ in range(160):
        if rng.random() < 0.6:
            frame, control = one_beat_frame()
            stream.add(frame, Intent("not_vxlan"), control=control, carried=rng.randrange(256))
        elif rng.random() < 0.85:
            family = rng.randrange(2)
            spec = Frame(0x00ABCD if rng.random() < 0.9 else 0x00ABCE, family,
                         tenant_destination(rng, family, ipv4("10.0.0.0")))
            driver.send(spec, rng.randrange(spec.header_length + 40, 129))
        else:
            driver.read(SOURCE_REGISTER, 0)
    driver.read(CLASS_REGISTER, 2)
    return stream


def case_long():
    stream = Stream(303)
    driver = Driver(stream)
    rng = stream.rng
    driver.set_source(ipv6("2001:db8:100::1"))
    install_lists(driver, range(6), lambda index: 1 + index % 3)
    driver.map_vni(0x0C0FFE, 3)
    install_tenant_routes(driver, 3, ipv4("10.0.0.0"), 0)

    hit = Frame(0x0C0FFE, 0, ipv4("10.1.1.9"))
    hit_v6 = Frame(0x0C0FFE, 1, ipv6("2001:db8:0:1::99"), outer_tag=7, inner_tag=12)
    miss = Frame(0x0C0FFF, 0, ipv4("10.1.1.9"))
    short = 24 * 64
    driver.send(hit, 128)
    for length in (short, short - 17, short - 63):
        driver.send(hit, length)
        driver.send(hit_v6, length)
        driver.send(miss, length)
        driver.send(hit, 128)
    for tail in (1, 40):
        stream.add(rng.randbytes(short - 64 + tail), Intent("not_vxlan"))
    driver.read(SID_BANK + 3, 2, length=short)
    driver.write(SID_BANK + 3, 5, mac_of(5, 0xC0) << 80 | 3, length=short - 5)
    driver.send(Frame(0x0C0FFE, 1, ipv6("2001:db8:0:1::5")), short)

    long = 150 * 64
    driver.send(hit, long)
    driver.send(Frame(0x0C0FFE, 1, ipv6("2001:db8:0:1::5"), outer_tag=100), long - 33)
    driver.send(miss, long)
    stream.add(rng.randbytes(long - 60), Intent("not_vxlan"))
    for _ in range(4):
        driver.send(hit, 128)
    return stream


def case_classes():
    stream = Stream(404)
    driver = Driver(stream)
    rng = stream.rng
    driver.set_source(ipv6("2001:db8:200::2"))
    install_lists(driver, range(12), lambda index: 1 + index % 3)
    driver.map_vni(0x000100, 1)
    driver.map_vni(0x000200, 2)
    driver.map_vni(0x000300, 3, valid=0)
    install_tenant_routes(driver, 1, ipv4("10.0.0.0"), 0)
    driver.add_route(2, 0, ipv4("10.1.0.0") << 32, 16, 6)
    driver.add_route(1, 0, ipv4("10.77.0.5") << 32, 40, 7)
    driver.add_route(3, 0, 0, 0, 8)

    # hits with each tag combination and family
    for outer in (None, 0x0123):
        for inner in (None, 0x0FFE):
            driver.send(Frame(0x000100, 0, ipv4("10.1.1.77"), outer, inner))
            driver.send(Frame(0x000100, 1, ipv6("2001:db8:0:1::7"), outer, inner))
            driver.send(Frame(0x000100, 0, ipv4("10.1.9.9"), outer, inner), 256)
    driver.send(Frame(0x000100, 0, ipv4("10.77.0.5")))
    driver.send(Frame(0x000100, 0, ipv4("10.77.0.4")))
    driver.send(Frame(0x000200, 0, ipv4("10.1.200.1")))
    driver.send(Frame(0x000100, 0, ipv4("10.1.1.1"), flags=0xFF))
    driver.send(Frame(0x000100, 0, ipv4("10.1.1.2"), options=bytes(8)), 140)
    driver.send(Frame(0x000100, 0, ipv4("10.1.1.3"), padding=22), 128)
    driver.send(Frame(0x000100, 1, ipv6("2001:db8::3"), inner_tag=5, padding=9), 170)

    # inner packets cut short of their own length
    short_cuts = ((Frame(0x000100, 0, ipv4("10.1.1.9")), 100), (Frame(0x000100, 1, ipv6("2001:db8::9")), 110))
    for spec, cut in short_cuts:
        stream.add(vxlan_frame(rng, spec, 256, cut=cut), driver.expect(spec.vni, spec.family, spec.key))

    # misses
    driver.send(Frame(0x000101, 0, ipv4("10.1.1.1")))
    driver.send(Frame(0x000101, 1, ipv6("2001:db8::1")))
    driver.send(Frame(0x000200, 0, ipv4("10.2.0.1")))
    driver.send(Frame(0x000200, 1, ipv6("2001:db8::1")), 200)
    driver.send(Frame(0x000300, 0, ipv4("10.1.1.1")))
    driver.send(Frame(0x010000, 0, ipv4("10.1.1.1"), outer_tag=1))

    # not VXLAN
    base = vxlan_frame(rng, Frame(0x000100, 0, ipv4("10.1.1.1")), 128)
    tagged = vxlan_frame(rng, Frame(0x000100, 0, ipv4("10.1.1.1"), outer_tag=3), 132)
    variants = [
        base[:12] + b"\x86\xdd" + base[14:],
        base[:12] + b"\x08\x06" + base[14:],
        base[:12] + b"\x88\xa8" + base[14:],
        base[:14] + b"\x46" + base[15:],
        base[:14] + b"\x55" + base[15:],
        base[:23] + b"\x06" + base[24:],
        base[:36] + (4790).to_bytes(2, "big") + base[38:],
        base[:34] + (4789).to_bytes(2, "big") + (4788).to_bytes(2, "big") + base[38:],
        tagged[:16] + b"\x86\xdd" + tagged[18:],
        tagged[:16] + b"\x81\x00" + tagged[18:],
        base[:12] + b"\x88\xb5" + base[14:],
    ]
    for frame in variants:
        stream.add(frame, Intent("not_vxlan"))
    tenant = config_frame(rng, WRITE, SOURCE_REGISTER, 0, ipv6("2001:db8:dead::1"))
    stream.add(tenant, Intent("not_vxlan"))
    stream.add(config_frame(rng, WRITE, SOURCE_REGISTER, 0, ipv6("2001:db8:beef::1"), 64),
               Intent("not_vxlan"), control=True)
    stream.add(tagged[:12] + b"\x88\xb5" + tagged[14:], Intent("not_vxlan"))
    stream.add(ethernet(1, 2, 0x88B5, 5) + bytes(112), Intent("not_vxlan"), control=True)
    driver.read(SOURCE_REGISTER, 0)
    driver.send(Frame(0x000100, 0, ipv4("10.1.1.1")))

    # hash lengths moved, with the routes placed again
    driver.set_class(2, 12, 24)
    driver.read(CLASS_REGISTER, 2)
    for text in ("10.1.9.9", "10.1.1.9", "10.2.9.9"):
        driver.send(Frame(0x000100, 0, ipv4(text)))
        driver.send(Frame(0x000200, 0, ipv4(text)))
    driver.send(Frame(0x000100, 1, ipv6("2001:db8:5::1")))
    driver.set_class(2, 16, 32)
    driver.send(Frame(0x000100, 0, ipv4("10.1.9.9")))
    driver.send(Frame(0x000100, 1, ipv6("2001:db8:5::1")))

    # tuser handling
    driver.send(Frame(0x000100, 0, ipv4("10.1.1.4")), control=True)
    driver.send(Frame(0x000100, 0, ipv4("10.1.1.5")), reserved=0x3F, carried=0xA5)
    driver.send(Frame(0x000100, 0, ipv4("10.1.1.6")), first=False, carried=0x5A)
    driver.send(Frame(0x000100, 1, ipv6("2001:db8:0:1::6")), 300, tail_user=FIRST | CONTROL)
    stream.add(rng.randbytes(64), Intent("not_vxlan"), first=False, carried=0xFF)
    driver.send(Frame(0x000100, 0, ipv4("10.1.1.8")))
    return stream


def case_malformed():
    stream = Stream(505)
    driver = Driver(stream)
    rng = stream.rng
    install_lists(driver, range(4), lambda index: 1 + index % 3)
    driver.map_vni(0x00BEEF, 4)
    install_tenant_routes(driver, 4, ipv4("10.0.0.0"), 0)
    bad = Intent("malformed")

    for outer, inner in ((None, None), (9, None), (None, 10), (11, 12)):
        for family in (0, 1):
            destination = ipv4("10.1.1.1") if family == 0 else ipv6("2001:db8:0:1::1")
            spec = Frame(0x00BEEF, family, destination, outer, inner)
            needed = spec.header_length + (20 if family == 0 else 40)

            # truncation at the last destination byte
            stream.add(vxlan_frame(rng, spec, 128, cut=needed - 1), bad)
            driver.send(spec, needed)
            stream.add(vxlan_frame(rng, spec, 128, cut=needed - 1 - rng.randrange(1, 8)), bad)

            # flags, EtherType and version
            for flags in (0x00, 0xF7, 0x80):
                driver.send(Frame(0x00BEEF, family, destination, outer, inner, flags=flags), intent=bad)
            other_type = 0x86DD if family == 0 else 0x0800
            for inner_type in (0x0806, 0x88B5, 0x8100, other_type):
                spec = Frame(0x00BEEF, family, destination, outer, inner, inner_type=inner_type)
                driver.send(spec, intent=bad)
            for first_byte in (0x05, 0x55, 0x65 if family == 0 else 0x45):
                spec = Frame(0x00BEEF, family, destination, outer, inner, first_byte=first_byte)
                driver.send(spec, intent=bad)

    # malformed with an unknown VNI, then the shortest cuts
    driver.send(Frame(0x00BEEE, 0, ipv4("10.1.1.1"), flags=0), intent=bad)
    stream.add(vxlan_frame(rng, Frame(0x00BEEF, 0, ipv4("10.1.1.1")), 128, cut=65), bad)
    stream.add(vxlan_frame(rng, Frame(0x00BEEF, 0, ipv4("10.1.1.1")), 128, cut=64), Intent("not_vxlan"))
    driver.send(Frame(0x00BEEF, 0, ipv4("10.1.1.1")), 128)

    # tenant traffic that looks like a configuration write
    stream.add(config_frame(rng, WRITE, SOURCE_REGISTER, 0, ipv6("2001:db8:bad::7")), Intent("not_vxlan"))
    stream.add(config_frame(rng, WRITE, SID_BANK, 3, ipv6("2001:db8:bad::8")), Intent("not_vxlan"), reserved=0x3F)
    driver.read(SOURCE_REGISTER, 0)
    driver.read(SID_BANK, 3)
    driver.send(Frame(0x00BEEF, 0, ipv4("10.1.1.1")), 128)
    return stream


def case_tenants():
    stream = Stream(606)
    driver = Driver(stream)
    driver.set_source(ipv6("2001:db8:300::3"))
    install_lists(driver, range(40), lambda index: 1 + index % 3)

    # nine VRFs with a default route each
    vrfs = [0, 7, 11, 12, 13, 14, 15, 100, 4095]
    vnis = [0x100000 + 0x111 * k for k in range(9)]
    for k, (vni, vrf) in enumerate(zip(vnis, vrfs)):
        driver.map_vni(vni, vrf)
        driver.add_route(vrf, 0, 0, 0, k)
        driver.add_route(vrf, 1, 0, 0, 20 + k)
    one = ipv4("10.1.1.1")
    for k, vni in enumerate(vnis):
        driver.send(Frame(vni, 0, one), intent=Intent("encapsulated", sid=k))
    for k, vni in enumerate(vnis):
        driver.send(Frame(vni, 1, ipv6("2001:db8::1")), intent=Intent("encapsulated", sid=20 + k))

    # overlapping routes across classes, with one VRF reached from two VNIs
    driver.map_vni(0x200011, 11)
    driver.add_route(11, 0, ipv4("10.0.0.0") << 32, 8, 30)
    driver.add_route(11, 0, ipv4("10.1.0.0") << 32, 16, 31)
    driver.add_route(11, 0, ipv4("10.1.1.0") << 32, 24, 32)
    driver.add_route(11, 0, ipv4("10.1.1.128") << 32, 25, 33)
    driver.add_route(11, 0, ipv4("10.1.1.1") << 32, 32, 34)
    driver.add_route(12, 0, ipv4("10.1.0.0") << 32, 16, 35)
    driver.add_route(12, 0, ipv4("10.1.1.0") << 32, 24, 36)
    driver.add_route(11, 1, ipv6("2001::") >> 64, 16, 37)
    driver.add_route(11, 1, ipv6("2001:db8::") >> 64, 32, 38)
    driver.add_route(11, 1, ipv6("2001:db8:0:1::") >> 64, 64, 39)
    driver.add_route(12, 1, ipv6("2001:db8::") >> 64, 48, 19)
    expected = {
        "10.1.1.1": 34, "10.1.1.2": 32, "10.1.1.200": 33, "10.1.2.1": 31, "10.2.0.1": 30, "11.0.0.1": 2,
    }
    for vni in (vnis[2], 0x200011):
        for text, sid in expected.items():
            driver.send(Frame(vni, 0, ipv4(text)), intent=Intent("encapsulated", sid=sid))
    for text, sid in {"10.1.1.1": 36, "10.1.9.1": 35, "10.9.9.9": 3}.items():
        driver.send(Frame(vnis[3], 0, ipv4(text)), intent=Intent("encapsulated", sid=sid))
    for text, sid in {"2001:db8:0:1::1": 39, "2001:db8:0:2::1": 38, "2001:1::1": 37, "3000::1": 22}.items():
        driver.send(Frame(vnis[2], 1, ipv6(text)), intent=Intent("encapsulated", sid=sid))
    driver.send(Frame(vnis[3], 1, ipv6("2001:db8:0:1::1")), intent=Intent("encapsulated", sid=19))
    driver.send(Frame(vnis[4], 0, one), intent=Intent("encapsulated", sid=4))

    # full bucket: the third /24 of one class-3 bucket goes to class 2
    vni = vnis[5]
    groups = {}
    for third in range(1024):
        prefix = (ipv4("172.16.0.0") | third << 8) << 32
        address = bucket_hash(prefix, driver.hash_length(3, 0), vni, 0)
        groups.setdefault(address, []).append(prefix)
    crowded = min((group for group in groups.values() if len(group) >= 3), key=lambda group: group[2])[:3]
    placed = [driver.add_route(14, 0, prefix, 24, 10 + k) for k, prefix in enumerate(crowded)]
    assert [route.placements[vni][0] for route in placed] == [6, 7, 4]
    for k, prefix in enumerate(crowded):
        driver.send(Frame(vni, 0, (prefix >> 32) | 0x21), intent=Intent("encapsulated", sid=10 + k))
    driver.send(Frame(vni, 0, (crowded[0] >> 32) ^ 0x100 | 0x21), intent=Intent("encapsulated", sid=5))

    # equal lengths: the lower bank wins
    vni = vnis[6]
    first = driver.add_route(15, 0, ipv4("10.9.0.0") << 32, 16, 14, classes=[2], way=1)
    driver.add_route(15, 0, ipv4("10.9.0.0") << 32, 16, 15, classes=[1], way=0)
    lower = driver.add_route(15, 0, ipv4("10.8.0.0") << 32, 16, 16, classes=[2], way=0)
    driver.add_route(15, 0, ipv4("10.8.0.0") << 32, 16, 17, classes=[2], way=1)
    assert first.placements[vni][0] == 5 and lower.placements[vni][0] == 4
    driver.send(Frame(vni, 0, ipv4("10.9.3.3")), intent=Intent("encapsulated", sid=15))
    driver.send(Frame(vni, 0, ipv4("10.8.3.3")), intent=Intent("encapsulated", sid=16))
    driver.delete_route(lower)
    driver.send(Frame(vni, 0, ipv4("10.8.3.3")), intent=Intent("encapsulated", sid=17))

    # VNI map: one address shared by four VNIs, and a VNI entered twice
    address = vni_hash(0x300000)
    crowd = [v for v in range(0x300000, 0x310000) if vni_hash(v) == address][:5]
    for k, member in enumerate(crowd[:4]):
        driver.map_vni(member, 200 + k)
        driver.add_route(200 + k, 0, ipv4("10.1.0.0") << 32, 16, 24 + k)
    twice = crowd[4]
    driver.map_vni(twice, 300, slot=(1, 1), install=False)
    driver.map_vni(twice, 301, slot=(1, 2), install=False)
    driver.add_route(300, 0, ipv4("10.1.0.0") << 32, 16, 28, vnis=[twice])
    driver.add_route(301, 0, ipv4("10.1.0.0") << 32, 16, 29, vnis=[twice])
    for k, member in enumerate(crowd[:4]):
        driver.send(Frame(member, 0, ipv4("10.1.4.4")), intent=Intent("encapsulated", sid=24 + k))
    driver.send(Frame(twice, 0, ipv4("10.1.4.4")), intent=Intent("encapsulated", sid=28))
    driver.map_vni(twice, 300, valid=0, slot=(1, 1), install=False)
    driver.send(Frame(twice, 0, ipv4("10.1.4.4")), intent=Intent("encapsulated", sid=29))
    driver.send(Frame(crowd[1], 0, ipv4("10.1.4.4")), intent=Intent("encapsulated", sid=25))

    tenant_candidates(driver)
    tenant_vni_misses(driver)
    tenant_chains(driver)
    tenant_lengths(driver)
    return stream


def tenant_candidates(driver):
    # one VNI in each of the six candidate positions, with a route in every prefix bank
    rng = driver.rng
    taken = []
    for slot in range(6):
        start = 0x40 + 0x25 * slot
        while True:
            address = spare_vni_address(driver, start, taken)
            members = [vni_at(address, 0x5100 + 0x10 * slot + position) for position in range(6)]
            if class_zero_free(driver, members[slot]):
                break
            start = address + 1
        taken.append(address)
        vrfs = [0x600 + 8 * slot + position for position in range(6)]
        words = [rng.randrange(1 << 17) << 111 for _ in range(2)]
        for position, (member, vrf) in enumerate(zip(members, vrfs)):
            words[position // 3] |= vni_entry(member, vrf) << (37 * (position % 3))
        driver.write(VNI_BANK, address, words[0])
        driver.write(VNI_BANK + 1, address, words[1])

        vni = members[slot]
        routes = []
        for bank in range(8):
            family = (slot + bank) % 2
            cls = bank // 2
            width = 32 if family == 0 else 64
            length = 8 * cls + 4 if family == 0 else 16 * cls + 8
            for _ in range(1000):
                prefix = (bank << 61 | rng.randrange(1 << 61)) & mask64(width)
                bucket = bucket_hash(prefix, driver.hash_length(cls, family), vni, family)
                if not driver.words.get((BUCKET_BANK + bank, bucket), 0) >> 35 & 1:
                    break
            else:
                raise RuntimeError(f"no free bucket in bank {bank} for VNI {vni:#x}")
            routes.append(driver.add_route(vrfs[slot], family, prefix, length, (8 * slot + bank) % 40,
                                           classes=[cls], way=bank % 2, vnis=[vni]))
        for bank, route in enumerate(routes):
            width = 32 if route.family == 0 else 64
            key = route.prefix | rng.randrange(1 << 64) & mask64(width) & ~mask64(route.length)
            assert [hit[1] for hit in driver.hits(vni, route.family, key)] == [bank]
            driver.send(frame_for_key(rng, vni, route.family, key), intent=Intent("encapsulated", sid=route.sid))


def tenant_vni_misses(driver):
    # VNI misses whose buckets hold routes of the VRF in the last candidate
    rng = driver.rng

    # empty map word, so every entry gives VRF 0
    start = 0xC0
    while True:
        address = spare_vni_address(driver, start)
        stray = vni_at(address, 0x7700)
        if class_zero_free(driver, stray):
            break
        start = address + 1
    driver.add_route(0, 0, 0, 0, 1, vnis=[stray])
    driver.add_route(0, 1, 0, 0, 21, vnis=[stray])
    driver.add_route(0, 0, ipv4("10.1.1.0") << 32, 24, 3, vnis=[stray])
    driver.add_route(0, 1, ipv6("2001:db8::") >> 64, 48, 23, vnis=[stray])
    probes = [(0, ipv4("10.1.1.1")), (0, ipv4("10.2.2.2")), (1, ipv6("2001:db8::1")), (1, ipv6("3000::1"))]
    for family, destination in probes:
        driver.send(Frame(stray, family, destination), intent=Intent("miss"))
    driver.map_vni(stray, 0, install=False)
    for family, destination in probes:
        spec = Frame(stray, family, destination)
        intent = driver.expect(stray, family, spec.key)
        assert intent.kind == "encapsulated"
        driver.send(spec, intent=intent)

    # all six entries taken by other VNIs
    address = spare_vni_address(driver, 0xD0)
    members = [vni_at(address, 0x7800 + position) for position in range(6)]
    outsider = vni_at(address, 0x78FF)
    words = [0, 0]
    for position, member in enumerate(members):
        words[position // 3] |= vni_entry(member, 0x710 + position) << (37 * (position % 3))
    driver.write(VNI_BANK, address, words[0])
    driver.write(VNI_BANK + 1, address, words[1])
    bases = []
    for position in range(6):
        family = position % 2
        width = 32 if family == 0 else 64
        base = (position << 61 | rng.randrange(1 << 61)) & mask64(width)
        driver.add_route(0x710 + position, family, base, 24 if family == 0 else 48, 30 + position, vnis=[outsider])
        bases.append((family, base))
    for family, base in bases:
        driver.send(frame_for_key(rng, outsider, family, base), intent=Intent("miss"))
    driver.map_vni(outsider, 0x715, slot=(1, 2), install=False)
    for family, base in bases:
        intent = driver.expect(outsider, family, base)
        assert intent.kind == ("encapsulated" if base == bases[5][1] else "miss")
        driver.send(frame_for_key(rng, outsider, family, base), intent=intent)

    # the packet's own VNI in the last entry, not valid
    address = spare_vni_address(driver, 0xD8)
    members = [vni_at(address, 0x7900 + position) for position in range(5)]
    ghost = vni_at(address, 0x79FF)
    words = [0, vni_entry(ghost, 0x720, valid=0) << 74]
    for position, member in enumerate(members):
        words[position // 3] |= vni_entry(member, 0x718 + position) << (37 * (position % 3))
    driver.write(VNI_BANK, address, words[0])
    driver.write(VNI_BANK + 1, address, words[1])
    driver.add_route(0x720, 0, 0, 0, 7, vnis=[ghost])
    driver.add_route(0x720, 1, 0, 0, 8, vnis=[ghost])
    driver.send(Frame(ghost, 0, ipv4("10.3.3.3")), intent=Intent("miss"))
    driver.send(Frame(ghost, 1, ipv6("2001:db8:3::3")), intent=Intent("miss"))
    driver.map_vni(ghost, 0x720, slot=(1, 2), install=False)
    driver.send(Frame(ghost, 0, ipv4("10.3.3.3")), intent=Intent("encapsulated", sid=7))
    driver.send(Frame(ghost, 1, ipv6("2001:db8:3::3")), intent=Intent("encapsulated", sid=8))


def tenant_chains(driver):
    # nested routes in all eight banks, hit two, three and up to eight at a time
    rng = driver.rng
    address = spare_vni_address(driver, 0x90)
    vni = vni_at(address, 0x7A00)
    driver.map_vni(vni, 0x7A0, install=False)

    # the zigzag orders and their reverses put every ordered pair of banks next to each other once
    zigzag = [0, 1, 7, 2, 6, 3, 5, 4]
    orders = []
    for shift in range(4):
        order = [(bank + shift) % 8 for bank in zigzag]
        orders += [order, order[::-1]]
    pairs = {(shorter, longer) for order in orders for shorter, longer in zip(order, order[1:])}
    assert len(pairs) == 56

    sids = [16 | 1 << (position % 4) for position in range(8)]
    chain = []
    for number, order in enumerate(orders):
        family = number % 2
        width = 32 if family == 0 else 64
        offset = number // 2 % 2
        lengths = [24 + position + offset if family == 0 else 48 + 2 * position + offset for position in range(8)]
        for _ in range(1000):
            base = rng.randrange(1 << 64) & mask64(width)
            places = [(bank, bucket_hash(base, driver.hash_length(bank // 2, family), vni, family))
                      for bank in order]
            if all(not driver.words.get((BUCKET_BANK + bank, bucket), 0) >> 35 & 1
                   or bucket_owner(driver, bank, bucket) in chain for bank, bucket in places):
                break
        else:
            raise RuntimeError(f"no free buckets for the bank order {order}")
        routes = [driver.add_route(0x7A0, family, base, lengths[position], sids[position], classes=[bank // 2],
                                   way=bank % 2, vnis=[vni], replace=True)
                  for position, bank in enumerate(order)]
        chain = [route for route in chain if route in driver.routes] + routes
        for position in range(1, 8):
            if position < 7:
                key = flipped(rng, base, lengths[position], width)
            else:
                key = base | rng.randrange(1 << 64) & mask64(width) & ~mask64(lengths[7])
            assert [hit[1] for hit in driver.hits(vni, family, key)] == order[position::-1]
            intent = Intent("encapsulated", sid=sids[position])
            driver.send(frame_for_key(rng, vni, family, key), intent=intent)


def tenant_lengths(driver):
    # every prefix length in bank 4, and a spread of them in the other banks
    rng = driver.rng
    for cls in range(1, CLASSES):
        driver.set_class(cls, 0, 0, rehash=False)
    others = [0, 1, 2, 3, 5, 6, 7]
    for sweep in range(2):
        address = spare_vni_address(driver, 0xE0)
        vni = vni_at(address, 0x7C00 + sweep)
        vrf = 0x7C0 + sweep
        driver.map_vni(vni, vrf, install=False)
        for family in (0, 1):
            width = 32 if family == 0 else 64
            base = rng.randrange(1 << 64) & mask64(width)
            holder = {}

            def install(bank, length):
                driver.add_route(vrf, family, base, length, length % 40, classes=[bank // 2], way=bank % 2,
                                 vnis=[vni], replace=True)
                holder[length] = bank

            # each packet is just inside the last route but one and just outside the last
            for length in range(width + 1):
                install(4 if length % 2 == sweep else others[(length // 2 + 3 * sweep) % 7], length)
                if length:
                    key = flipped(rng, base, length - 1, width)
                    assert driver.hits(vni, family, key)[0][:2] == (length - 1, holder[length - 1])
                    driver.send(frame_for_key(rng, vni, family, key), intent=Intent("encapsulated",
                                                                                   sid=(length - 1) % 40))

            # lengths beyond the family's width act as the width
            for length in ((33, 40, 64, 127) if family == 0 else (65, 100, 127)):
                install(holder[width], length)
                for key in (base, flipped(rng, base, width - 1, width)):
                    driver.send(frame_for_key(rng, vni, family, key), intent=driver.expect(vni, family, key))


def case_config():
    stream = Stream(707)
    driver = Driver(stream)
    rng = stream.rng
    source = ipv6("2001:db8:400::4")
    driver.set_source(source)
    install_lists(driver, range(5), lambda index: 1 + index % 3)
    driver.map_vni(0x0A0A0A, 5)
    driver.map_vni(0x0B0B0B, 6)
    install_tenant_routes(driver, 5, ipv4("10.0.0.0"), 0)
    driver.add_route(6, 0, ipv4("10.50.0.0") << 32, 16, 5)
    driver.add_route(6, 0, ipv4("10.51.0.0") << 32, 16, 6)
    driver.add_route(6, 1, ipv6("2001:db8:77::") >> 64, 48, 7)
    vni = 0x0A0A0A

    # source address write, read-back and use
    driver.send(Frame(vni, 0, ipv4("10.1.1.1")))
    driver.read(SOURCE_REGISTER, 0)
    driver.set_source(ipv6("2001:db8:401::41"))
    driver.read(SOURCE_REGISTER, 0)
    driver.send(Frame(vni, 0, ipv4("10.1.1.1")))
    driver.set_source(ipv6("2001:db8:402::42"))
    driver.send(Frame(vni, 1, ipv6("2001:db8:0:1::1")))

    # back-to-back SID list writes, then traffic on them
    driver.send(Frame(0x0B0B0B, 0, ipv4("10.50.1.1")))
    install_lists(driver, (5, 6, 7), lambda index: index - 4)
    driver.send(Frame(0x0B0B0B, 0, ipv4("10.50.1.1")))
    driver.send(Frame(0x0B0B0B, 0, ipv4("10.51.1.1")))
    driver.send(Frame(0x0B0B0B, 1, ipv6("2001:db8:77::9")))
    driver.sid_list(6, [sid_value(66, 0), sid_value(66, 1), sid_value(66, 2)], mac_of(66, 1), mac_of(66, 2))
    driver.send(Frame(0x0B0B0B, 0, ipv4("10.51.1.1")))

    # back-to-back table dump
    for target, index in sorted(driver.words):
        driver.read(target, index)
    for cls in range(CLASSES):
        driver.read(CLASS_REGISTER, cls)
    driver.read(SOURCE_REGISTER, 0)

    # read right behind a write of the same word
    for target, index in ((VNI_BANK + 1, 0x55), (BUCKET_BANK + 7, 0xAA), (SID_BANK + 3, 0x80)):
        driver.write(target, index, rng.randrange(1 << 128))
        driver.read(target, index)
        driver.write(target, index, 0)
        driver.read(target, index)
    for target, index in ((SID_BANK + 1, 0x90), (SOURCE_REGISTER, 0)):
        driver.write(target, index, (1 << 128) - 1)
        driver.read(target, index)
        driver.write(target, index, 0x0F0F << 112 | 0x8001)
        driver.read(target, index)
    driver.set_source(ipv6("2001:db8:403::43"))
    driver.read(SOURCE_REGISTER, 0)
    driver.set_class(1, 8, 16, extra=rng.randrange(1 << 113) << 15 | 0x80, rehash=False)
    driver.read(CLASS_REGISTER, 1)

    # class register change in traffic
    target_24 = Frame(vni, 0, ipv4("10.1.1.77"))
    driver.send(target_24, intent=Intent("encapsulated", sid=3))
    driver.set_class(3, 20, 48, rehash=False)
    driver.send(target_24, intent=Intent("encapsulated", sid=2))
    driver.read(CLASS_REGISTER, 3)
    driver.set_class(3, 20, 48, rehash=True)
    driver.send(target_24, intent=Intent("encapsulated", sid=3))
    driver.set_class(3, 40, 100, extra=0x80, rehash=True)
    driver.read(CLASS_REGISTER, 3)
    driver.send(target_24)
    driver.send(Frame(vni, 1, ipv6("2001:db8:0:1::1")))
    driver.set_class(3, 24, 48, rehash=True)
    driver.send(target_24, intent=Intent("encapsulated", sid=3))

    # every refused packet, each followed by proof that nothing changed
    for opcode in (0x00, 0x03, 0x80, 0xFF):
        driver.refuse(opcode, SOURCE_REGISTER, 0, rng.randrange(1 << 128))
    for target in (0x02, 0x0F, 0x18, 0x1F, 0x24, 0x2F, 0x32, 0x3F, 0x40, 0xFF):
        driver.refuse(WRITE, target, 0, rng.randrange(1 << 128))
        driver.refuse(READ, target, 1)
    for index in (4, 5, 255):
        driver.refuse(WRITE, CLASS_REGISTER, index, 0x0101)
        driver.refuse(READ, CLASS_REGISTER, index)
    for index in (1, 2, 255):
        driver.refuse(WRITE, SOURCE_REGISTER, index, rng.randrange(1 << 128))
        driver.refuse(READ, SOURCE_REGISTER, index)
    driver.read(SOURCE_REGISTER, 0)
    for cls in range(CLASSES):
        driver.read(CLASS_REGISTER, cls)
    driver.send(Frame(vni, 0, ipv4("10.1.1.1")))

    # refused packets that would change a table word if they were carried out
    opcodes = (0x00, 0x03, 0x04, 0x11, 0x80, 0xFE, 0xFF)
    targets = [VNI_BANK, VNI_BANK + 1] + [BUCKET_BANK + bank for bank in range(2 * CLASSES)]
    for number, target in enumerate(targets):
        indexes = [index for table, index in sorted(driver.words) if table == target] or [rng.randrange(256)]
        for index in indexes[:2]:
            driver.refuse(opcodes[number % len(opcodes)], target, index, rng.randrange(1 << 128))
            driver.read(target, index)
    for cls in range(CLASSES):
        driver.refuse(opcodes[cls + 2], CLASS_REGISTER, cls, rng.randrange(1 << 128))
        driver.read(CLASS_REGISTER, cls)

    # out-of-range targets and indexes next to words they could alias
    aliases = [(0x02, VNI_BANK), (0x03, VNI_BANK + 1), (0x0E, VNI_BANK), (0x18, BUCKET_BANK),
               (0x1C, BUCKET_BANK + 4), (0x1F, BUCKET_BANK + 7), (0x24, SID_BANK), (0x27, SID_BANK + 3)]
    for target, table in aliases:
        indexes = [index for bank, index in sorted(driver.words) if bank == table] or [0x11]
        driver.refuse(WRITE, target, indexes[0], rng.randrange(1 << 128))
        driver.read(table, indexes[0])
    for index in (4, 5, 7, 0x84, 0xFF):
        driver.refuse(WRITE, CLASS_REGISTER, index, 0x3F3F)
        driver.read(CLASS_REGISTER, index % CLASSES)
    driver.refuse(WRITE, SOURCE_REGISTER, 0x80, rng.randrange(1 << 128))
    driver.read(SOURCE_REGISTER, 0)
    driver.send(Frame(vni, 0, ipv4("10.1.1.1")))
    driver.send(Frame(vni, 1, ipv6("2001:db8:0:1::1")))
    driver.send(Frame(0x0B0B0B, 0, ipv4("10.50.1.1")))
    driver.send(Frame(0x0B0B0B, 1, ipv6("2001:db8:77::9")))

    # long, partial and reserved-byte configuration packets
    driver.write(SID_BANK + 0, 4, sid_value(44, 0), length=200, reserved=0x5A)
    driver.read(SID_BANK + 0, 4, length=70, junk=rng.randrange(1 << 128))
    driver.read(BUCKET_BANK + 2, 0x33, length=191, reserved=0xFF)
    driver.send(Frame(vni, 1, ipv6("2001:db8:0:1::1")))
    return stream


def case_reset():
    stream = Stream(808)
    driver = Driver(stream)
    rng = stream.rng
    vni = 0x0D0D0D

    def install():
        driver.set_source(ipv6("2001:db8:500::5"))
        install_lists(driver, range(4), lambda index: 1 + index % 3)
        driver.map_vni(vni, 8)
        install_tenant_routes(driver, 8, ipv4("10.0.0.0"), 0)

    def traffic(count):
        for _ in range(count):
            family = rng.randrange(2)
            driver.send(Frame(vni, family, tenant_destination(rng, family, ipv4("10.0.0.0"))),
                        rng.choice([128, 128, 200]))

    def cut(frame, beat, intent, **options):
        tail = CONTROL if beat else 0
        stream.add(frame, intent, reset_at=beat, tail_user=tail, **options)
        driver.reset()

    def after_reset():
        driver.read(VNI_BANK, vni_hash(vni))
        driver.read(CLASS_REGISTER, 3)
        driver.read(SOURCE_REGISTER, 0)
        driver.send(Frame(vni, 0, ipv4("10.1.1.1")), intent=Intent("miss"))

    install()
    driver.set_class(3, 28, 56, rehash=True)
    traffic(20)

    # mark on the second of two beats
    spec = Frame(vni, 0, ipv4("10.1.1.1"))
    cut(vxlan_frame(rng, spec, 128), 1, driver.expect(vni, 0, spec.key))
    after_reset()
    install()
    traffic(20)

    # mark inside a ten-beat packet whose tail looks like a configuration write
    frame = vxlan_frame(rng, Frame(vni, 1, ipv6("2001:db8:0:1::1")), 640)
    fake = config_frame(rng, WRITE, SOURCE_REGISTER, 0, ipv6("2001:db8:bad::1"), 64)
    frame = frame[:320] + fake + frame[384:]
    cut(frame, 4, driver.expect(vni, 1, ipv6("2001:db8:0:1::1") >> 64))
    driver.read(SOURCE_REGISTER, 0)
    install()
    traffic(20)

    # mark on the last beat of a 24-beat packet
    cut(vxlan_frame(rng, Frame(vni, 0, ipv4("10.1.2.2")), 24 * 64 - 10), 23,
        driver.expect(vni, 0, ipv4("10.1.2.2") << 32))
    install()
    traffic(20)

    # mark inside a configuration write
    cut(config_frame(rng, WRITE, SOURCE_REGISTER, 0, ipv6("2001:db8:bad::2"), 192), 1, Intent("config"),
        control=True)
    after_reset()
    install()
    traffic(20)

    # mark on the first beat of a packet, right behind a long packet
    driver.send(Frame(vni, 0, ipv4("10.1.1.1")), 24 * 64)
    driver.reset()
    frame = config_frame(rng, READ, CLASS_REGISTER, 3, 0)
    stream.add(frame, Intent("config", word=driver.stored(CLASS_REGISTER, 3)), control=True, reset_at=0)
    after_reset()
    install()
    traffic(20)

    # mark on the second beat of a one-SID hit, then traffic on empty tables
    spec = Frame(vni, 0, ipv4("10.1.1.3"))
    cut(vxlan_frame(rng, spec, 130), 1, driver.expect(vni, 0, spec.key))
    driver.send(Frame(vni, 0, ipv4("10.1.1.3")), intent=Intent("miss"))
    driver.send(Frame(vni, 1, ipv6("2001:db8::3")), intent=Intent("miss"))
    install()
    traffic(10)
    return stream


def case_growth():
    stream = Stream(909)
    driver = Driver(stream)
    rng = stream.rng
    driver.set_source(ipv6("2001:db8:600::6"))
    install_lists(driver, range(8), lambda index: 2 + index % 2)
    driver.map_vni(0x0E0E0E, 10)
    install_tenant_routes(driver, 10, ipv4("10.0.0.0"), 0)
    for number in range(200):
        family = number % 3 == 2
        outer, inner = random_tags(rng, 0.15)
        destination = tenant_destination(rng, int(family), ipv4("10.0.0.0"))
        spec = Frame(0x0E0E0E, int(family), destination, outer, inner)
        intent = driver.expect(spec.vni, spec.family, spec.key)
        assert intent.kind == "encapsulated"
        driver.send(spec, 128, intent)
    return stream


def case_adjacent():
    stream = Stream(1010)
    driver = Driver(stream)
    rng = stream.rng
    driver.set_source(ipv6("2001:db8:700::7"))
    install_lists(driver, range(5), lambda index: 1)

    # four VNIs in VNI bank 0, each with a /24 and a /48 in bucket bank 5 over a default route
    vnis = [0x0F1000 + 0x0101 * k for k in range(4)]
    vrfs = [0x0F1 + k for k in range(4)]
    assert len({vni_hash(vni) for vni in vnis}) == len(vnis)
    routes = []
    for k, (vni, vrf) in enumerate(zip(vnis, vrfs)):
        driver.map_vni(vni, vrf)
        driver.add_route(vrf, 0, 0, 0, 0)
        routes.append(driver.add_route(vrf, 0, (ipv4("10.5.0.0") | k << 8) << 32, 24, 1 + k, classes=[2], way=1))
        driver.add_route(vrf, 1, ipv6("2001:db8:5::") >> 64, 48, (k + 2) % 5, classes=[2], way=1)
    vni_words = [vni_hash(vni) for vni in vnis]
    buckets = [route.placements[vni][1] for route, vni in zip(routes, vnis)]

    def lookup(k, host, family=0, vni=None):
        if family == 0:
            spec = Frame(vnis[k] if vni is None else vni, 0, ipv4("10.5.0.0") | k << 8 | host)
        else:
            spec = Frame(vnis[k] if vni is None else vni, 1, ipv6("2001:db8:5::") | k << 16 | host)
        found = driver.hits(spec.vni, family, spec.key)
        assert not found or found[0][1] == 5 or found[0][0] == 0
        driver.send(spec, 128)

    # a read of each bank between two lookups, at another word and at the one just looked up
    for sweep in range(2):
        for k in range(4):
            for target, words in ((VNI_BANK, vni_words), (BUCKET_BANK + 5, buckets)):
                for word in (words[(k + 1 + sweep) % 4], words[k]):
                    lookup(k, 16 * sweep + 1)
                    driver.read(target, word)
                    lookup(k, 16 * sweep + 2, family=sweep)
                    lookup((k + 2) % 4, 16 * sweep + 3)
                    lookup((k + 3) % 4, 16 * sweep + 4, family=1)

    # writes of the word between two lookups of it: new SID, other VRF, entry cleared, then restored
    def settle(k, host):
        lookup((k + 1) % 4, host, family=1)
        lookup((k + 2) % 4, host + 1)

    lookup(1, 40)
    driver.add_route(vrfs[1], 0, routes[1].prefix, 24, 4, classes=[2], way=1, replace=True)
    lookup(1, 41)
    settle(1, 42)
    driver.read(BUCKET_BANK + 5, buckets[1])
    lookup(1, 44)
    settle(1, 45)
    lookup(2, 47)
    driver.map_vni(vnis[2], vrfs[3], slot=(0, 0), install=False)
    lookup(2, 48)
    settle(2, 49)
    driver.map_vni(vnis[2], vrfs[2], slot=(0, 0), install=False)
    lookup(2, 51)
    settle(2, 52)
    lookup(0, 54)
    driver.map_vni(vnis[0], vrfs[0], valid=0, slot=(0, 0), install=False)
    lookup(0, 55)
    settle(0, 56)
    driver.read(VNI_BANK, vni_words[0])
    lookup(0, 58)
    settle(0, 59)
    driver.map_vni(vnis[0], vrfs[0], slot=(0, 0), install=False)
    lookup(0, 61)
    settle(0, 62)

    # one-beat packets between bank 5 hits of two VNIs, and packets without a lookup ahead of a miss
    for k in range(4):
        lookup(k, 70)
        stream.add(rng.randbytes(rng.randrange(1, 65)), Intent("not_vxlan"))
        lookup((k + 1) % 4, 71)
        driver.read(VNI_BANK, vni_words[(k + 2) % 4])
        stream.add(rng.randbytes(12) + b"\x88\xb5" + rng.randbytes(114), Intent("not_vxlan"))
        driver.send(Frame(vnis[k], 0, ipv4("10.5.0.0") | k << 8 | 72, flags=0), intent=Intent("malformed"))
        stream.add(rng.randbytes(rng.randrange(1, 65)), Intent("not_vxlan"))
        lookup(k, 73, vni=vnis[k] ^ 0x800000)
        lookup(k, 74)
    return stream


def random_case(seed):
    stream = Stream(seed)
    driver = Driver(stream)
    rng = stream.rng
    driver.set_source(rng.randrange(1 << 128))
    install_lists(driver, range(10), lambda index: rng.randrange(1, 4))
    vnis = [rng.randrange(1 << 24) for _ in range(6)]
    vrfs = [rng.randrange(1 << 12) for _ in range(3)]
    for k, vni in enumerate(vnis[:4]):
        driver.map_vni(vni, vrfs[k % 3])
    bases = [ipv4("10.0.0.0") + (k << 24) for k in range(3)]
    for k, vrf in enumerate(vrfs):
        install_tenant_routes(driver, vrf, bases[k], 2 * k)

    def vxlan_spec():
        vni = rng.choice(vnis)
        family = rng.randrange(2)
        outer, inner = random_tags(rng, 0.25)
        destination = tenant_destination(rng, family, rng.choice(bases))
        return Frame(vni, family, destination, outer, inner)

    def length_of(spec):
        roll = rng.random()
        floor = spec.header_length + 40
        if roll < 0.6:
            return rng.randrange(floor, 129)
        if roll < 0.94:
            return rng.randrange(129, 8 * 64 + 1)
        return rng.randrange(20 * 64, 30 * 64)

    class_changed = False
    for _ in range(200):
        roll = rng.random()
        reserved = rng.randrange(64) if rng.random() < 0.2 else 0
        carried = rng.randrange(256)
        if roll < 0.5:
            spec = vxlan_spec()
            driver.send(spec, length_of(spec), reserved=reserved, carried=carried,
                        tail_user=rng.choice([0, 0, 0, FIRST, rng.randrange(1 << 16)]))
        elif roll < 0.68:
            stream.add(rng.randbytes(rng.randrange(1, 65)), Intent("not_vxlan"),
                       control=rng.random() < 0.3, carried=carried)
        elif roll < 0.74:
            spec = vxlan_spec()
            spec.flags = rng.choice([0x00, 0x08])
            spec.inner_type = rng.choice([None, 0x0806]) if spec.flags else None
            if spec.flags and not spec.inner_type:
                frame = vxlan_frame(rng, spec, 128, cut=rng.randrange(65, spec.header_length + 20))
            else:
                frame = vxlan_frame(rng, spec, length_of(spec))
            stream.add(frame, Intent("malformed"), carried=carried)
        elif roll < 0.80:
            stream.add(rng.randbytes(12) + rng.choice([b"\x86\xdd", b"\x88\xb5", b"\x08\x00"])
                       + rng.randbytes(rng.randrange(51, 300)), Intent("not_vxlan"), carried=carried)
        elif roll < 0.88:
            target, index = rng.choice(sorted(driver.words) + [(CLASS_REGISTER, 2), (SOURCE_REGISTER, 0)])
            driver.read(target, index, length=rng.choice([128, 128, 100, 300]))
        elif roll < 0.92:
            vrf_index = rng.randrange(3)
            family = rng.randrange(2)
            length = rng.randrange(8, 33) if family == 0 else rng.randrange(16, 65)
            prefix = (tenant_destination(rng, family, bases[vrf_index]) << (32 if family == 0 else 0))
            if family:
                prefix >>= 64
            try:
                driver.add_route(vrfs[vrf_index], family, prefix, length, rng.randrange(8))
            except RuntimeError:
                pass
        elif roll < 0.94 and len(driver.routes) > 10:
            driver.delete_route(rng.choice(driver.routes[6:]))
        elif roll < 0.96:
            index = rng.randrange(8)
            count = rng.randrange(1, 4)
            driver.sid_list(index, [rng.randrange(1 << 128) for _ in range(count)],
                            rng.randrange(1 << 48), rng.randrange(1 << 48))
        elif roll < 0.97:
            driver.set_source(rng.randrange(1 << 128))
        elif roll < 0.98:
            mapped = [vni for vni in vnis if driver.vrf_of(vni) is not None]
            unmapped = [vni for vni in vnis if driver.vrf_of(vni) is None]
            if unmapped:
                driver.map_vni(unmapped[0], rng.choice(vrfs))
            elif mapped:
                driver.read(VNI_BANK, vni_hash(mapped[0]))
        elif roll < 0.99 and not class_changed:
            class_changed = True
            driver.set_class(rng.randrange(1, CLASSES), *rng.choice([(8, 16), (12, 24), (16, 32), (20, 40)]))
        else:
            driver.refuse(rng.choice([0, 3, WRITE, READ]), rng.choice([0x02, 0x18, 0x24, 0x32]), 0)
    return stream


CASES = {
    "workload": case_workload,
    "random1": lambda: random_case(1111),
    "random2": lambda: random_case(2222),
    "long": case_long,
    "onebeat": case_onebeat,
    "config": case_config,
    "classes": case_classes,
    "tenants": case_tenants,
    "reset": case_reset,
    "malformed": case_malformed,
    "growth": case_growth,
    "adjacent": case_adjacent,
}


# CHECKS AND OUTPUT

def check_intents(name, stream, results):
    found = {result.first_beat: result for result in results}
    problems = []
    for start, intent in stream.intents.items():
        result = found.get(start)
        if result is None:
            problems.append(f"beat {start}: no result")
            continue
        if result.kind != intent.kind:
            problems.append(f"beat {start}: {result.kind}, intended {intent.kind}")
        elif intent.sid is not None and result.sid_index != intent.sid:
            problems.append(f"beat {start}: SID list {result.sid_index}, intended {intent.sid}")
        elif intent.word is not None and result.word != intent.word:
            problems.append(f"beat {start}: read {result.word:#x}, intended {intent.word:#x}")
    if len(found) != len(stream.intents):
        problems.append(f"{len(found)} results for {len(stream.intents)} packets")
    if problems:
        raise SystemExit(f"{name}: model disagrees with the case's intent\n  " + "\n  ".join(problems[:20]))


def build(name, out_dir):
    stream = CASES[name]()
    stim = out_dir / f"{name}.stim.hex"
    exp = out_dir / f"{name}.exp.hex"
    with open(stim, "w", newline="\n") as handle:
        for line in stream.lines():
            handle.write(line + "\n")

    beats = model.read_stream(stim)
    out, results = model.run(beats)
    model.write_stream(exp, out)
    check_intents(name, stream, results)

    kinds = {}
    for result in results:
        kinds[result.kind] = kinds.get(result.kind, 0) + 1
    egress_beats = sum(1 for beat in out if not beat.reset)
    summary = " ".join(f"{kind}={count}" for kind, count in sorted(kinds.items()))
    print(f"{name:10s} packets {len(stream.intents):5d}  stim beats {len(stream.beats):5d}  "
          f"exp beats {egress_beats:5d}  resets {stream.marks}  {summary}")


def main():
    parser = argparse.ArgumentParser(description="Write the Ahlen-GW test cases")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.cases or CASES:
        build(name, args.out)


if __name__ == "__main__":
    main()
