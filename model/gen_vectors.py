#!/usr/bin/env python3
import argparse
import collections
import functools
import pathlib
import random
import zlib

import fi_model as fm
from fi_model import (BOUNDARY_INNER_L3, BOUNDARY_INNER_L4, BOUNDARY_INNER_L4_PAYLOAD, BOUNDARY_L3, BOUNDARY_L4,
                      BOUNDARY_L4_PAYLOAD, BOUNDARY_TUNNEL_PAYLOAD, FIELD_UDP_LENGTH, OPCODE_CLEAR, OPCODE_WRITE,
                      REALIGN_DELETE, REALIGN_INSERT, REALIGN_NONE, REALIGN_PAD, REALIGN_TRUNCATE, RESERVED_BITS,
                      config_packet, encode_rule, suspend_packet)
from frames import (Ethernet, Geneve, IPv4, IPv6, TCP, UDP, VXLAN, build, geneve_ipv6, payload_byte, vxlan_ipv4)

BEAT = 64
EXPLICIT_OUT_BEATS = 3
MASK64 = (1 << 64) - 1
COMMANDS = {"1.0": "python3 model/gen_vectors.py --out tb/vectors",
            "1.1": "python3 model/gen_vectors.py --release 1.1 --out eco/vectors",
            "2.0": "python3 model/gen_vectors.py --release 2.0 --out deep/vectors",
            "2.1": "python3 model/gen_vectors.py --release 2.1 --out eco/deep/vectors",
            "2.2": "python3 model/gen_vectors.py --release 2.2 --out lp/vectors"}
OUT = {"1.0": "tb/vectors", "1.1": "eco/vectors", "2.0": "deep/vectors", "2.1": "eco/deep/vectors",
       "2.2": "lp/vectors"}
RELEASES = fm.RELEASES + ("2.1", "2.2")
MODEL_RELEASE = {"2.1": "2.0", "2.2": "2.0"}    # release 2.1 changes only what both resets together leave, 2.2 power

# ITEM KINDS
PACKET = 1
GEN_RESET = 2
PORT_RESET = 3
MAC = 4
WAIT = 5
OVERLAP = 6                                 # both resets, each edge at its own offset from a gen_clk edge
GEN_PAIR = 7                                # two generator resets, the port fields placing the second

# PACKET FLAGS
FLAG_LATENCY = 0x01
FLAG_DELETE_IN_BEAT0 = 0x02
FLAG_RX_GAPS = 0x04
FLAG_LINE_RATE = 0x08
FLAG_KEEP_JUNK = 0x10
FLAG_DELETES_INTO_HEADER = 0x20
FLAG_BACK_TO_BACK = 0x40                    # first beat taken in the cycle after the previous item's last beat
FLAG_RX_WINDOW = 0x80                       # rx cycles counted for the jumbo mix figure

# LAST-BEAT KEEP
KEEP_EXACT = 0
KEEP_JUNK_ABOVE = 1
KEEP_EMPTY_LAST = 2
KEEP_ALL_BUT_FIRST = 3

# RESET TRIGGERS
TRIGGER_NOW = 0
TRIGGER_RX_BEATS = 1
TRIGGER_TX_BEATS = 2
TRIGGER_TX_PAUSED = 3

# MAC MODES
MAC_READY = 0
MAC_RANDOM = 1
MAC_LINE_RATE = 2
MAC_PAUSE = 3

# OVERLAP TIMING
# The bench's clocks: gen_clk edges every 1,000 ps, port_clk edges every 941 ps.
GEN_PERIOD_PS = 1000
PORT_PERIOD_PS = 941
ANY_PHASE = 1023


def frame_hash(data):
    """Hash of a frame as the testbench forms it: 64-bit words of whole beats, zero-filled."""
    padded = bytes(data) + bytes(-len(data) % BEAT)
    value = 0
    for i in range(0, len(padded), 8):
        word = int.from_bytes(padded[i:i + 8], "little")
        value = ((value ^ word) * 0x9E3779B97F4A7C15) & MASK64
        value ^= value >> 29
    return value


class Scenario:
    """One run's stimulus and expected output, built item by item through the model."""

    def __init__(self, name, header_bytes=fm.HEADER_BYTES, deletes_into_headers=False, release="1.0"):
        self.name = name
        self.release = release
        self.allow_deletes_into_headers = deletes_into_headers
        self.block = fm.FaultInjector(header_bytes, MODEL_RELEASE.get(release, release))
        self.items = []
        self.rx_beats = []
        self.expected = []
        self.expected_beats = []
        self.cut_next = False
        self.seeds = 0
        self.packets = {}
        self.deletes_into_header = 0
        self.selected = 0                   # frames under an enabled rule that it applies to
        self.passed_over = 0                # frames under an enabled rule that it does not apply to

    # STIMULUS

    def packet(self, data, stream=0, seed=0, keep=KEEP_EXACT, gap=0, flags=0, beats=None, tail=b""):
        """Offer data as one packet; tail is junk placed after the last byte, in bytes that no keep bit enables.
        With keep bit 0 low the packet ends in a beat that holds no byte."""
        length = len(data)
        no_byte_last = keep in (KEEP_EMPTY_LAST, KEEP_ALL_BUT_FIRST)
        if beats is None:
            beats = length // BEAT + 1 if no_byte_last else max(1, -(-length // BEAT))
        assert beats == (length // BEAT + 1 if no_byte_last else max(1, -(-length // BEAT)))
        explicit = 1
        for i in range(length - 1, BEAT - 1, -1):
            if data[i] != payload_byte(seed, i):
                explicit = i // BEAT + 1
                break
        if tail:
            explicit = max(explicit, (length + len(tail) - 1) // BEAT + 1)
        explicit = min(explicit, beats)
        assert explicit < 256
        pointer = len(self.rx_beats)
        padded = bytes(data) + bytes(tail)
        for beat in range(explicit):
            chunk = padded[beat * BEAT:(beat + 1) * BEAT]
            chunk += bytes(payload_byte(seed, i) for i in range(beat * BEAT + len(chunk), (beat + 1) * BEAT))
            self.rx_beats.append(int.from_bytes(chunk, "little"))
        index = len(self.items)
        self.items.append(PACKET << 120 | length << 104 | stream << 96 | flags << 88 | keep << 80 | gap << 64
                          | pointer << 48 | explicit << 40 | seed)
        rule = self.block.active_rule(stream)
        self.packets[index] = (bytes(data), stream, beats, rule, self.cut_next)
        if self.cut_next:
            self.cut_next = False
            return None
        out = self.block.receive(bytes(data), stream, beats)
        decoded = fm.Rule.decode(rule) if rule is not None else None
        if out is not None and decoded is not None and decoded.enable:
            if decoded.applies(bytes(data), self.block.header_bytes):
                self.selected += 1
            else:
                self.passed_over += 1
        if out is not None:
            if fm.deletes_into_header(bytes(data), rule, self.block.header_bytes):
                assert self.allow_deletes_into_headers, f"{self.name} item {index} deletes into a header"
                self.items[-1] |= FLAG_DELETES_INTO_HEADER << 88
                self.deletes_into_header += 1
            self.expect(out, index)
        return out

    def frame(self, layers, length, stream=0, seed=None, trailer=0, **options):
        seed = self.next_seed() if seed is None else seed
        return self.packet(build(layers, length, seed, trailer), stream, seed, **options)

    def safe_frame(self, rng, names, length, streams, **options):
        """A frame of one of the named stacks on one of the streams, chosen so that its rule does not
        delete into a header."""
        names = [name for name in names if header_length(name) <= length]
        for _ in range(100):
            name, stream = rng.choice(names), rng.choice(streams)
            seed = self.next_seed()
            data = build(stack(name), length, seed)
            if not fm.deletes_into_header(data, self.block.rules[stream], self.block.header_bytes):
                return self.packet(data, stream, seed, **options)
        raise RuntimeError(f"{self.name}: no frame of {length} bytes avoids deleting into a header")

    def config(self, opcode, index, rule=b"", length=None, stream=0, keep=KEEP_EXACT, gap=0, flags=0):
        return self.packet(config_packet(opcode, index, rule, length), stream, 0, keep, gap, flags)

    def write_rule(self, index, gap=0, flags=0, **rule):
        self.config(OPCODE_WRITE, index, encode_rule(**rule), gap=gap, flags=flags)

    def reset(self, kind, trigger=TRIGGER_NOW, beats=0, hold=6, assert_ps=450, release_ps=600, delay=0,
              gen_clock_stopped=0):
        """With gen_clock_stopped set, a port reset falls while gen_clk is stopped, and gen_clk restarts that
        many port cycles after the release."""
        assert kind == PORT_RESET or gen_clock_stopped == 0
        self.items.append(kind << 120 | trigger << 112 | beats << 96 | hold << 80 | assert_ps << 64
                          | release_ps << 48 | delay << 32 | gen_clock_stopped << 16)
        if kind == GEN_RESET:
            self.block.generator_reset()
        if trigger == TRIGGER_RX_BEATS:
            self.cut_next = True

    def overlap(self, gen, port, phase=ANY_PHASE, tolerance=0, trigger=TRIGGER_NOW, beats=0, second_gen=False):
        """Both resets: gen and port are (fall, rise) in ps from an anchor, a gen_clk edge whose next port_clk edge
        follows it by phase ps, give or take tolerance. Both together clear what a generator reset clears. With
        second_gen set, port times a second generator reset instead, which must fall after the first rises."""
        for edge in gen + port:
            assert -(1 << 19) <= edge < 1 << 19
        assert phase == ANY_PHASE or 0 <= phase < PORT_PERIOD_PS
        assert 0 <= tolerance < 64 and trigger != TRIGGER_TX_PAUSED
        assert not second_gen or gen[1] < port[0]
        fields = [edge & 0xFFFFF for edge in gen + port]
        kind = GEN_PAIR if second_gen else OVERLAP
        self.items.append(kind << 120 | trigger << 112 | beats << 96 | fields[0] << 76 | fields[1] << 56
                          | fields[2] << 36 | fields[3] << 16 | phase << 6 | tolerance)
        self.block.generator_reset()
        if trigger == TRIGGER_RX_BEATS:
            self.cut_next = True

    def mac(self, mode, ready_per_256=128, after_beats=0, cycles=0, frames_min=0):
        """With frames_min set, a pause must see at least that many frames taken whole on rx before it ends."""
        self.items.append(MAC << 120 | mode << 112 | ready_per_256 << 104 | after_beats << 88 | cycles << 72
                          | frames_min << 56)

    def wait(self, idle=0, phase_bin=255, bins=16):
        self.items.append(WAIT << 120 | idle << 96 | phase_bin << 88 | bins << 80)

    def next_seed(self):
        self.seeds += 1
        return (zlib.crc32(self.name.encode()) & 0xFFFF) << 16 | self.seeds

    # EXPECTED OUTPUT

    def expect(self, data, source):
        pointer = len(self.expected_beats)
        explicit = min(EXPLICIT_OUT_BEATS, -(-len(data) // BEAT))
        for beat in range(explicit):
            chunk = data[beat * BEAT:(beat + 1) * BEAT]
            self.expected_beats.append(int.from_bytes(chunk + bytes(BEAT - len(chunk)), "little"))
        self.expected.append(len(data) << 112 | source << 96 | pointer << 80 | explicit << 72 | frame_hash(data))

    # FILES

    def write(self, directory):
        header = (0x46490001 << 96 | len(self.items) << 80 | len(self.expected) << 64 | len(self.rx_beats) << 48
                  | len(self.expected_beats) << 32)
        records = [header] + self.items + [entry + (len(self.rx_beats) << 80) for entry in self.expected]
        banner = f"// generated by model/gen_vectors.py ({COMMANDS[self.release]})\n"
        with open(directory / f"{self.name}.rec.hex", "w") as out:
            out.write(banner)
            out.writelines(f"{value:032x}\n" for value in records)
        with open(directory / f"{self.name}.beat.hex", "w") as out:
            out.write(banner)
            out.writelines(f"{value:0128x}\n" for value in self.rx_beats + self.expected_beats)


# STACKS

def stack(name):
    """A fresh header stack by name."""
    vxlan = UDP(destination_port=fm.PORT_VXLAN)
    geneve = UDP(destination_port=fm.PORT_GENEVE)
    stacks = {
        "udp4": lambda: [Ethernet(), IPv4(), UDP()],
        "udp4_vlan": lambda: [Ethernet(vlans=[0x8100]), IPv4(), UDP()],
        "udp4_options": lambda: [Ethernet(), IPv4(options=bytes(range(1, 21))), UDP()],
        "tcp4": lambda: [Ethernet(), IPv4(), TCP()],
        "tcp4_options": lambda: [Ethernet(), IPv4(options=bytes(range(1, 9))), TCP(options=bytes([1]) * 12)],
        "udp6_qinq": lambda: [Ethernet(vlans=[0x88A8, 0x8100]), IPv6(), UDP()],
        "tcp6": lambda: [Ethernet(), IPv6(), TCP(urgent=0x55)],
        "mpls_tcp4": lambda: [Ethernet(mpls=2), IPv4(), TCP()],
        "mpls4_udp6": lambda: [Ethernet(mpls=4), IPv6(), UDP()],
        "mpls5": lambda: [Ethernet(mpls=5), IPv4(), UDP()],
        "vxlan_udp": lambda: vxlan_ipv4(),
        "vxlan_tcp": lambda: vxlan_ipv4(inner_tcp=True),
        "vxlan_frag": lambda: [Ethernet(), IPv4(), vxlan, VXLAN(), Ethernet(), IPv4(more_fragments=True), UDP()],
        "geneve6": lambda: geneve_ipv6(options=bytes(8)),
        "geneve4_udp": lambda: [Ethernet(), IPv4(), geneve, Geneve(), Ethernet(), IPv4(), UDP()],
        "geneve4_vlan_udp": lambda: [Ethernet(), IPv4(), geneve, Geneve(), Ethernet(vlans=[0x8100]), IPv4(), UDP()],
        "geneve4_vlan_options": lambda: [Ethernet(), IPv4(), geneve, Geneve(), Ethernet(vlans=[0x8100]),
                                         IPv4(options=bytes(4)), UDP()],
        "geneve4_ipv6": lambda: [Ethernet(), IPv4(), geneve, Geneve(), Ethernet(), IPv6(), UDP()],
        "geneve_not_ethernet": lambda: [Ethernet(), IPv4(), geneve, Geneve(protocol=0x0800), IPv4(), UDP()],
        "geneve_version1": lambda: [Ethernet(), IPv4(), geneve, Geneve(version=1), Ethernet(), IPv4(), UDP()],
        "fragment_more": lambda: [Ethernet(), IPv4(more_fragments=True), UDP()],
        "fragment_offset": lambda: [Ethernet(), IPv4(fragment_offset=185), UDP()],
        "llc": lambda: [Ethernet(length_field=True)],
        "llc_vlan": lambda: [Ethernet(vlans=[0x8100], length_field=True)],
        "arp": lambda: [Ethernet(ethertype=0x0806)],
        "udp4_zero": lambda: [Ethernet(), IPv4(), UDP(zero_checksum=True)],
        "udp6_zero": lambda: [Ethernet(), IPv6(), UDP(zero_checksum=True)],
        "vxlan6_zero": lambda: [Ethernet(), IPv6(), UDP(destination_port=fm.PORT_VXLAN, zero_checksum=True),
                                VXLAN(), Ethernet(), IPv4(), UDP()],
        "geneve6_zero": lambda: geneve_ipv6(zero_checksum=True),
        "vxlan4_zero": lambda: vxlan_ipv4(zero_checksum=True),
        "long_headers": lambda: [Ethernet(), IPv4(options=bytes(40)), TCP(options=bytes(40))],
        "tcp_offset4": lambda: [Ethernet(), IPv4(), TCP(data_offset=4)],
        "ihl4": lambda: [Ethernet(), IPv4(ihl=4), UDP()],
        "ipv6_hop_by_hop": lambda: [Ethernet(), IPv6(next_header=0), UDP()],
        "type_mismatch": lambda: [Ethernet(ethertype=fm.ETHERTYPE_IPV4), IPv6(), UDP()],
    }
    return stacks[name]()


STACKS = ["udp4", "udp4_vlan", "tcp4", "tcp4_options", "udp6_qinq", "tcp6", "mpls_tcp4", "mpls4_udp6", "mpls5",
          "vxlan_udp", "vxlan_tcp", "vxlan_frag", "geneve6", "geneve4_udp", "geneve4_vlan_udp",
          "geneve4_vlan_options", "geneve4_ipv6", "geneve_not_ethernet", "geneve_version1", "fragment_more",
          "fragment_offset", "llc", "llc_vlan", "arp", "udp4_zero", "udp6_zero", "vxlan6_zero", "geneve6_zero",
          "vxlan4_zero", "long_headers", "tcp_offset4", "ihl4", "ipv6_hop_by_hop", "type_mismatch"]


_HEADER_LENGTHS = {}


def header_length(name):
    """Bytes of headers in a frame of the named stack."""
    if name not in _HEADER_LENGTHS:
        _HEADER_LENGTHS[name] = stack_bytes(stack(name))
    return _HEADER_LENGTHS[name]


def stack_bytes(layers):
    """Bytes of headers in a frame of the given layers."""
    size = 0
    while True:
        try:
            build(layers, size, 1)
            return size
        except ValueError:
            size += 1


# Field codes and a stack on which each is present at a 96-byte window. Inner IPv6 and inner TCP end past
# byte 96 behind the smallest outer stack, so codes 13, 15 and 16 have no home there.
FIELD_HOMES = {1: "llc", 2: "udp4", 3: "tcp4_options", 4: "udp4_vlan", 5: "udp6_qinq", 6: "udp4",
               7: "tcp4_options", 8: "tcp6", 9: "geneve6", 10: "vxlan_udp", 11: "vxlan_udp", 12: "geneve4_udp",
               14: "geneve4_vlan_udp"}
FIELD_ABSENT = {1: "udp4", 2: "udp6_qinq", 3: "ihl4", 4: "tcp6", 5: "tcp4", 6: "fragment_more", 7: "tcp_offset4",
                8: "long_headers", 9: "vxlan_udp", 10: "geneve_not_ethernet", 11: "geneve4_ipv6", 12: "vxlan_frag",
                13: "geneve4_ipv6", 14: "geneve4_vlan_options", 15: "vxlan_tcp", 16: "vxlan_tcp"}


# RANDOM TUNNEL HEADERS
TUNNEL_KINDS = ["vxlan4", "vxlan6", "geneve4", "geneve6"]


def random_tunnel(rng, kind):
    """A tunnel stack of the given kind with random tags, option words and inner headers.

    Every header is a whole number of 4-byte words past the 14-byte Ethernet header, so the inner IP header
    starts at 64 (outer IPv4) or 84 (outer IPv6) plus 4 bytes for each word of tags and options. Behind outer
    IPv4, two frames in three put it at 64 to 76, where an inner IPv4 header still ends inside the 96-byte
    window, and the rest at 80 to 96. Behind outer IPv6 the inner Ethernet header starts at 70 to 82, and
    about one frame in six pushes it past the window's end."""
    outer_ipv6 = kind.endswith("6")
    geneve = kind.startswith("geneve")
    if outer_ipv6:
        words = rng.randrange(4, 9) if rng.random() < 0.17 else rng.randrange(4)
    else:
        words = rng.choice([0, 0, 1, 1, 2, 2, 3, 3, 4, 5, 6, 8])

    # WORDS SHARED OUT
    room = {"outer_vlans": 2, "inner_vlans": 1, "ip_options": 0 if outer_ipv6 else 10,
            "geneve_options": 20 if geneve else 0}
    taken = dict.fromkeys(room, 0)
    for _ in range(words):
        free = [name for name in room if taken[name] < room[name]]
        if not free:
            break
        taken[rng.choice(free)] += 1

    # OUTER
    layers = [Ethernet(vlans=[rng.choice([0x8100, 0x88A8]) for _ in range(taken["outer_vlans"])])]
    if outer_ipv6:
        layers.append(IPv6())
    else:
        layers.append(IPv4(options=bytes(rng.randrange(256) for _ in range(4 * taken["ip_options"]))))
    port = fm.PORT_GENEVE if geneve else fm.PORT_VXLAN
    layers.append(UDP(source_port=rng.randrange(49152, 65536), destination_port=port,
                      zero_checksum=rng.random() < 0.2))
    if geneve:
        layers.append(Geneve(options=bytes(rng.randrange(256) for _ in range(4 * taken["geneve_options"]))))
    else:
        layers.append(VXLAN(vni=rng.randrange(1 << 24)))

    # INNER
    layers.append(Ethernet(destination=bytes.fromhex("0200000000a1"), source=bytes.fromhex("0200000000a2"),
                           vlans=[0x8100] * taken["inner_vlans"]))
    if rng.random() < 0.75:
        inner_ip = IPv4(source=bytes([192, 168, 1, rng.randrange(1, 255)]), destination=bytes([192, 168, 2, 9]),
                        options=bytes(4) if rng.random() < 0.2 else b"", identification=rng.randrange(1 << 16))
    else:
        inner_ip = IPv6(source=bytes(15) + b"\x0a", destination=bytes(15) + b"\x0b")
    layers.append(inner_ip)
    if rng.random() < 0.5:
        layers.append(UDP(source_port=rng.randrange(1024, 65536), destination_port=rng.randrange(1, 1024)))
    else:
        layers.append(TCP(options=bytes([1]) * (4 * rng.randrange(3)), urgent=rng.randrange(1 << 16)))
    return layers


def random_tunnel_rule(rng, field, correct, length):
    """A rule on field in the given mode, with a realignment drawn from every kind and with insert and delete
    weighted towards the tunnel and inner boundaries."""
    add = rng.random() < 0.4
    value = rng.choice([1, 2, 0xFFFF, 0xFFE0, rng.randrange(0x10000)]) if add \
        else rng.choice([0, 5, 64, 1500, rng.randrange(0x10000), rng.randrange(0x800)])
    realign = rng.choice([REALIGN_NONE, REALIGN_INSERT, REALIGN_INSERT, REALIGN_INSERT, REALIGN_DELETE,
                          REALIGN_DELETE, REALIGN_DELETE, REALIGN_TRUNCATE, REALIGN_PAD, rng.choice([5, 6, 7])])
    boundary = rng.choice([0, 1, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7])
    count = rng.choice([1, 2, 3, 7, 30, 63, 64, 100, rng.randrange(1, 65)])
    if realign == REALIGN_TRUNCATE:
        limit = rng.choice([rng.randrange(1, length + 1), rng.randrange(50, 110), length + 5])
    elif realign == REALIGN_PAD:
        limit = rng.choice([length + 1, length + 63, rng.randrange(length, length + 300), 9300])
    else:
        limit = rng.randrange(0x10000)
    return dict(correct=correct, add=add, field=field, value=value, realign=realign, boundary=boundary,
                count=count, length=limit)


# Bytes 0 to 11 of every stack here: the outer Ethernet destination and source.
ADDRESSES = bytes.fromhex("020000000001" "020000000002")


def random_selection(rng, length):
    """Frame-selection fields for a random rule on frames of about length bytes. Half the rules have none. Of
    the rest, most pass such frames, with a wide length window, a match on the outer Ethernet addresses or
    both, and one in six passes none of them."""
    draw = rng.random()
    if draw < 0.5:
        return {}
    if draw > 0.92:
        kind = rng.randrange(4)
        if kind == 0:
            return dict(min_length=rng.randrange(fm.MAX_FRAME_BYTES + 1, 0x10000))
        if kind == 1:
            minimum = rng.randrange(2, 0x10000)
            return dict(min_length=minimum, max_length=rng.randrange(1, minimum))
        if kind == 2:
            return dict(offset=rng.randrange(fm.HEADER_BYTES, 0x10000), mask=rng.randrange(1, 1 << 32))
        offset = rng.randrange(len(ADDRESSES) - 3)
        bit = rng.randrange(32)
        match = int.from_bytes(ADDRESSES[offset:offset + 4], "big") ^ (1 << bit)
        return dict(offset=offset, match=match, mask=(1 << bit) | rng.getrandbits(32))

    # PASSING
    fields = {}
    if rng.random() < 0.6:
        fields.update(min_length=rng.choice([0, 1, 14, 60, rng.randrange(length // 2 + 1)]),
                      max_length=rng.choice([0, fm.MAX_FRAME_BYTES, 0xFFFF, rng.randrange(2 * length, 0x10000)]))
    if not fields or rng.random() < 0.4:
        offset = rng.randrange(len(ADDRESSES) - 3)
        mask = rng.choice([0xFFFFFFFF, 0xFF000000, 0x0000FFFF, 1 << rng.randrange(32), rng.getrandbits(32)])
        match = int.from_bytes(ADDRESSES[offset:offset + 4], "big") & mask | rng.getrandbits(32) & ~mask
        fields.update(offset=offset, match=match, mask=mask)
    return fields


def random_rule(rng, length, grow=True, selection=True):
    realigns = [REALIGN_NONE, REALIGN_DELETE, REALIGN_TRUNCATE, 5, 6, 7]
    if grow:
        realigns += [REALIGN_INSERT, REALIGN_PAD]
    realign = rng.choice(realigns)
    add = rng.random() < 0.4
    rule = dict(correct=rng.random() < 0.6, add=add, field=rng.choice(list(range(17)) + [17, 23, 31]),
                value=rng.choice([1, 2, 3, 0xFFFF, 0xFFF0, rng.randrange(0x10000)]) if add
                else rng.choice([0, 1, 5, 64, rng.randrange(0x10000), rng.randrange(0x800)]),
                realign=realign, boundary=rng.randrange(8), count=rng.choice([0, 1, 2, 3, 8, 31, 63, 64, 65, 127,
                                                                             rng.randrange(128)]))
    if realign == REALIGN_TRUNCATE:
        rule["length"] = rng.choice([0, 1, 13, 60, length - 1, length, length + 1, rng.randrange(1, length + 1)])
    elif realign == REALIGN_PAD:
        rule["length"] = rng.choice([length - 1, length, length + 1, length + 63, length + 200, 9216, 9300,
                                     0xFFFF, rng.randrange(length, length + 300)])
    else:
        rule["length"] = rng.randrange(0x10000)
    if selection:
        rule.update(random_selection(rng, length))
    return rule


def random_keep(rng):
    keep = KEEP_JUNK_ABOVE if rng.random() < 0.25 else KEEP_EXACT
    flags = FLAG_KEEP_JUNK if rng.random() < 0.3 else 0
    return dict(keep=keep, flags=flags)


class Streams:
    """Stream numbers in turn, so that consecutive cases use different rules."""

    def __init__(self, first=1, last=255):
        self.values = list(range(first, last + 1))
        self.index = 0

    def next(self):
        value = self.values[self.index % len(self.values)]
        self.index += 1
        return value


# RUNS

def workload():
    """Back-to-back frames of 64 to 9,216 bytes with edits that never grow a frame, and rule updates."""
    sc = Scenario("workload")
    rng = random.Random(101)
    names = ["udp4", "udp4_vlan", "tcp4", "tcp4_options", "udp6_qinq", "tcp6", "mpls_tcp4", "vxlan_udp",
             "geneve6", "geneve4_udp", "udp4_zero", "vxlan4_zero"]
    for stream in range(16):
        sc.write_rule(stream, **random_rule(rng, 1000, grow=False))
    beats = 16
    short_run = 0
    while beats < 20000:
        if rng.random() < 0.08:
            stream = rng.randrange(16)
            if rng.random() < 0.15:
                sc.config(OPCODE_CLEAR, stream)
            else:
                sc.write_rule(stream, **random_rule(rng, 1000, grow=False))
            beats += 1
            continue
        band = rng.random()
        if band < 0.25 and short_run < 3:
            length = rng.randrange(64, 128)
            short_run += 1
        elif band < 0.5:
            length = rng.randrange(128, 1519)
            short_run = 0
        elif band < 0.75:
            length = rng.randrange(1519, 4001)
            short_run = 0
        else:
            length = rng.randrange(4001, 9217)
            short_run = 0
        sc.safe_frame(rng, names, length, range(16))
        beats += -(-length // BEAT)
    return sc


def latency():
    """Frames with no frame ahead, one for each sixteenth of the port clock's phase, with and without a
    delete inside beat 0."""
    sc = Scenario("latency")
    sc.write_rule(1, correct=True, field=fm.FIELD_UDP_LENGTH, add=True, value=0)
    sc.write_rule(2, correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=10)
    for stream, flags in ((0, FLAG_LATENCY), (1, FLAG_LATENCY), (2, FLAG_LATENCY | FLAG_DELETE_IN_BEAT0)):
        for phase_bin in range(16):
            for length in (60, 200):
                sc.wait(idle=4, phase_bin=phase_bin)
                sc.frame(stack("udp4"), length, stream, flags=flags)
    return sc


@functools.lru_cache(maxsize=None)
def edit_scenarios():
    """Every field code in both modes with set and add, every realignment, and tunnel frames with random tags
    and option words, against the model. Cases whose rule corrects and deletes into an IP, UDP or TCP header
    go to a run of their own."""
    sc = Scenario("edits")
    header = Scenario("header_deletes", deletes_into_headers=True)
    rng = random.Random(202)
    streams = Streams()

    def case(name, size, keep=KEEP_EXACT, flags=0, **rule):
        stream = streams.next()
        seed = sc.next_seed()
        data = build(stack(name), size, seed)
        target = header if fm.deletes_into_header(data, encode_rule(**rule)) else sc
        target.write_rule(stream, **rule)
        target.packet(data, stream, seed, keep=keep, flags=flags)

    # FIELD EDITS
    for code in range(32):
        home = FIELD_HOMES.get(code, "vxlan_udp")
        for correct in (False, True):
            for add in (False, True):
                value = rng.choice([1, 0xFFFF, 0x8001]) if add else rng.choice([0, 3, 0x1234, 0xFFFF])
                case(home, rng.randrange(header_length(home), 300), correct=correct, add=add, field=code,
                     value=value, **random_keep(rng))
    for code, name in FIELD_ABSENT.items():
        case(name, rng.randrange(max(header_length(name), 60), 300), correct=True, field=code, value=0x4321,
             realign=REALIGN_INSERT, boundary=BOUNDARY_L3, count=3)

    # INSERT AND DELETE AT EVERY BOUNDARY
    for realign in (REALIGN_INSERT, REALIGN_DELETE):
        for boundary in range(8):
            for count in (0, 1, 2, 7, 64, 100):
                name = rng.choice(["vxlan_udp", "geneve4_udp", "geneve4_vlan_udp"])
                case(name, rng.randrange(100, 400), correct=rng.random() < 0.7, realign=realign, boundary=boundary,
                     count=count, field=rng.choice([0, 3, 6, 11, 14]), value=rng.randrange(0x10000),
                     **random_keep(rng))
        for name in ("udp4", "tcp4_options", "udp6_qinq", "tcp6", "mpls_tcp4", "mpls4_udp6", "mpls5", "geneve6",
                     "llc", "llc_vlan", "arp", "fragment_more", "udp4_zero", "udp6_zero", "long_headers"):
            for boundary in range(7):
                case(name, rng.randrange(max(header_length(name), 60), 260), correct=True, realign=realign,
                     boundary=boundary, count=rng.choice([1, 2, 5, 6, 33, 64]))

    # REALIGNMENT AT THE FRAME END
    for count in (1, 2, 3, 64):
        case("udp4", 42, correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L4_PAYLOAD, count=count)
        case("udp4", 42 + count - 1, correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=64)
        case("vxlan_udp", 92 + count, correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_INNER_L4_PAYLOAD,
             count=count + 5)
    for length in (0, 1, 13, 41, 42, 63, 64, 65, 127, 128, 199, 200, 201, 0xFFFF):
        case("udp4", 200, correct=rng.random() < 0.7, realign=REALIGN_TRUNCATE, length=length)
        case("tcp4", 130, correct=True, realign=REALIGN_PAD, length=length)
    for length in (1500, 9216, 9300):
        case("udp6_qinq", 300, correct=True, realign=REALIGN_PAD, length=length, field=6, add=True, value=1)
    for realign in (5, 6, 7):
        case("tcp4_options", 180, correct=True, realign=realign, boundary=BOUNDARY_L4, count=9, length=20,
             field=3, value=500)

    # SHORT FRAMES AND HEADERS CUT BY THE FRAME END
    for length in (1, 2, 13, 14, 17, 33, 34, 41, 42, 53, 54):
        stream = streams.next()
        sc.write_rule(stream, correct=True, field=6, value=9, realign=REALIGN_PAD, length=70)
        sc.packet(build(stack("udp4"), 100, 77)[:length], stream, 77)
    for length in (1, 14, 40):
        stream = streams.next()
        sc.write_rule(stream, correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L3, count=5)
        sc.packet(build(stack("udp4"), 100, 78)[:length], stream, 78)

    # ETHERNET PADDING THAT NO LENGTH COUNTS
    for realign, length in ((REALIGN_PAD, 100), (REALIGN_TRUNCATE, 50), (REALIGN_TRUNCATE, 44), (REALIGN_INSERT, 0)):
        stream = streams.next()
        sc.write_rule(stream, correct=True, realign=realign, length=length, boundary=BOUNDARY_L4_PAYLOAD, count=5)
        sc.frame(stack("udp4"), 60, stream, trailer=14)
        stream = streams.next()
        sc.write_rule(stream, correct=True, realign=realign, length=length, boundary=BOUNDARY_L4_PAYLOAD, count=5)
        sc.frame(stack("tcp4"), 64, stream, trailer=6)

    # LAST BEAT WITH NO BYTE
    # Keep bit 0 is low on the last beat, so each of these is dropped whole. The frame after it comes out alone.
    for length in (64, 128):
        stream = streams.next()
        sc.write_rule(stream, correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=3)
        sc.frame(stack("udp4"), length, stream, keep=KEEP_EMPTY_LAST)
        sc.frame(stack("udp4"), 100, stream)
    for length, tail in ((64, 64), (0, 60), (128, 1)):
        stream = streams.next()
        seed = sc.next_seed()
        data = build(stack("udp4"), length + tail, seed)
        sc.packet(data[:length], stream, seed, keep=KEEP_ALL_BUT_FIRST, tail=data[length:])
        sc.frame(stack("udp4"), 100, stream)

    # RANDOM MIX
    for _ in range(250):
        name = rng.choice(STACKS)
        length = rng.randrange(max(header_length(name), 60), 420 if rng.random() < 0.9 else 1600)
        case(name, length, **random_rule(rng, length), **random_keep(rng))

    # DELETES THAT REMOVE THE FIRST BYTE OF A HEADER
    # These keep that header's checksum as received, take the pseudo-header addresses as received, and lose
    # the writes that fall on removed bytes.
    for name, boundary, count, edit in (
            ("udp4_options", BOUNDARY_L3, 20, {}),
            ("udp4_options", BOUNDARY_L3, 12, {}),
            ("tcp4", BOUNDARY_L3, 1, {}),
            ("tcp4", BOUNDARY_L3, 3, dict(field=3, value=1000)),
            ("tcp6", BOUNDARY_L3, 5, {}),
            ("tcp6", BOUNDARY_L3, 39, {}),
            ("udp6_qinq", BOUNDARY_L3, 24, {}),
            ("udp4", BOUNDARY_L4, 1, dict(field=6, value=500)),
            ("udp4", BOUNDARY_L4, 5, dict(field=6, value=500)),
            ("tcp4", BOUNDARY_L4, 17, dict(field=8, value=7)),
            ("geneve6", BOUNDARY_L4, 8, {}),
            ("vxlan_udp", BOUNDARY_INNER_L3, 1, {}),
            ("vxlan_udp", BOUNDARY_INNER_L3, 20, dict(field=14, value=30))):
        case(name, 200, correct=True, realign=REALIGN_DELETE, boundary=boundary, count=count, **edit)

    # RANDOM TUNNEL HEADERS
    # Tags and option words of random number move the inner headers across the first beat boundary and the
    # header window's end. Four rules in five edit a field that the parse finds, the least used so far and an
    # inner one where it can. A correct-mode delete into an IP, UDP or TCP header gets a new boundary and count,
    # so that every one of these frames stays in this run.
    rng = random.Random(209)
    modes = [True] * 28 + [False] * 20
    rng.shuffle(modes)
    used = collections.Counter()
    for index, correct in enumerate(modes):
        layers = random_tunnel(rng, TUNNEL_KINDS[index % len(TUNNEL_KINDS)])
        headers = stack_bytes(layers)
        length = rng.randrange(headers, headers + 400 if rng.random() < 0.85 else headers + 1500)
        seed = sc.next_seed()
        data = build(layers, length, seed)
        present = sorted(fm.parse(data).fields)
        inner = [code for code in present if code > fm.FIELD_GENEVE_OPTION_LENGTH]
        choices = inner if inner and rng.random() < 0.7 else present
        if rng.random() < 0.2:
            code = rng.randrange(32)
        else:
            code = min(choices, key=lambda candidate: (used[candidate], rng.random()))
        used[code] += 1
        rule = random_tunnel_rule(rng, code, correct, length)
        for _ in range(100):
            if not fm.deletes_into_header(data, encode_rule(**rule)):
                break
            rule.update(boundary=rng.choice([2, 3, 4, 6]), count=rng.choice([1, 2, 3, 7, rng.randrange(1, 30)]))
        else:
            raise RuntimeError("no random tunnel rule avoids deleting into a header")
        stream = streams.next()
        sc.write_rule(stream, **rule)
        sc.packet(data, stream, seed, **random_keep(rng))
    return sc, header


def edits():
    return edit_scenarios()[0]


def header_deletes():
    """Correct-mode deletes that remove bytes of an IP, UDP or TCP header."""
    return edit_scenarios()[1]


def udp_checksum_ffff_case(sc, stream, layers, length, rule, position):
    """A frame whose UDP checksum, recomputed after the rule's edit, is 0x0000 and so is sent as 0xFFFF."""
    seed = sc.next_seed()
    base = bytearray(build(layers, length, seed))
    result = fm.parse(base)
    udp = [item for item in result.checksums if item.kind == "udp"][0]
    base[position:position + 2] = bytes(2)
    valid = fm.edit_frame(bytes(base), encode_rule(correct=True))
    edited = fm.edit_frame(valid, rule)
    current = edited[udp.offset:udp.offset + 2]
    for word in (current, current[::-1]):
        trial = bytearray(valid)
        trial[position:position + 2] = word
        trial = fm.edit_frame(bytes(trial), encode_rule(correct=True))
        if fm.edit_frame(trial, rule)[udp.offset:udp.offset + 2] == b"\xff\xff":
            sc.write_rule(stream, **_rule_fields(rule))
            sc.packet(trial, stream, seed)
            return
    raise RuntimeError("no 0xFFFF case found")


def _rule_fields(raw):
    rule = fm.Rule.decode(raw)
    return dict(enable=rule.enable, correct=rule.correct, add=rule.add, field=rule.field, value=rule.value,
                realign=rule.realign, boundary=rule.boundary, count=rule.count, length=rule.length,
                min_length=rule.min_length, max_length=rule.max_length, offset=rule.offset, match=rule.match,
                mask=rule.mask)


def review():
    """The design review's failing cases and the further tunnel and odd-count cases."""
    sc = Scenario("review")
    streams = Streams()

    def case(name, size, **rule):
        stream = streams.next()
        sc.write_rule(stream, **rule)
        sc.frame(stack(name), size, stream)

    # OP-2: UDP LENGTH AND IPV4 TOTAL LENGTH SET LOWER AND HIGHER
    for correct in (False, True):
        for value in (500, 1200, 8):
            case("udp4", 1000, correct=correct, field=6, value=value)
        for value in (400, 1500, 40):
            case("tcp4", 1000, correct=correct, field=3, value=value)
            case("udp4", 1000, correct=correct, field=3, value=value)
        case("tcp6", 1000, correct=correct, field=5, value=300)
        case("udp4", 1000, correct=correct, field=6, value=500, realign=REALIGN_DELETE,
             boundary=BOUNDARY_L4_PAYLOAD, count=9)
        case("vxlan_udp", 1000, correct=correct, field=14, value=500)
        case("vxlan_udp", 1000, correct=correct, field=11, add=True, value=0xFF00)

    # OP-4: ZERO OUTER UDP CHECKSUM UNDER EDITS, AND A CORRECTED CHECKSUM OF 0xFFFF
    for boundary, count in ((BOUNDARY_TUNNEL_PAYLOAD, 14), (BOUNDARY_INNER_L4_PAYLOAD, 64), (BOUNDARY_L4_PAYLOAD, 7)):
        case("vxlan4_zero", 300, correct=True, realign=REALIGN_INSERT, boundary=boundary, count=64 - count)
        case("vxlan4_zero", 300, correct=True, realign=REALIGN_DELETE, boundary=boundary, count=count)
    case("vxlan4_zero", 300, correct=True, field=14, value=100)
    case("udp4_zero", 200, correct=True, field=6, add=True, value=5, realign=REALIGN_PAD, length=250)
    udp_checksum_ffff_case(sc, streams.next(), stack("udp4"), 200,
                           encode_rule(correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=3),
                           100)
    udp_checksum_ffff_case(sc, streams.next(), stack("vxlan_udp"), 300,
                           encode_rule(correct=True, field=14, add=True, value=0), 150)
    udp_checksum_ffff_case(sc, streams.next(), stack("udp6_qinq"), 300,
                           encode_rule(correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L4_PAYLOAD, count=5),
                           120)

    # FURTHER: TUNNELS OVER IPV6 WITH A ZERO OUTER UDP CHECKSUM, INSERT 20 IN CORRECT MODE
    for name in ("vxlan6_zero", "geneve6_zero"):
        for boundary in (BOUNDARY_L4_PAYLOAD, BOUNDARY_TUNNEL_PAYLOAD, BOUNDARY_INNER_L3, BOUNDARY_INNER_L4):
            case(name, 400, correct=True, realign=REALIGN_INSERT, boundary=boundary, count=20)

    # FURTHER: ODD INSERT AND DELETE WITH UDP AND TCP CHECKSUMS CORRECTED
    for name in ("udp4", "tcp4", "tcp4_options", "udp6_qinq", "tcp6", "vxlan_udp"):
        for realign in (REALIGN_INSERT, REALIGN_DELETE):
            for count in (1, 3, 7 if name == "vxlan_udp" else 63):
                case(name, 333, correct=True, realign=realign, boundary=BOUNDARY_L4_PAYLOAD, count=count)

    # LIM-1: FRAMES AT AND PAST 9,216 BYTES
    stream = streams.next()
    sc.write_rule(stream, correct=True, field=6, add=True, value=1)
    for length in (9216, 9217, 16384, 16385, 9216, 200):
        sc.frame(stack("udp4"), length, stream)
    sc.wait()
    sc.reset(GEN_RESET, TRIGGER_RX_BEATS, beats=300, hold=6)
    sc.frame(stack("udp4"), 400 * BEAT, stream)
    sc.frame(stack("udp4"), 9216, stream)
    sc.frame(stack("tcp4"), 100, stream)

    # LIM-2: MAC NOT READY FOR A LONG TIME UNDER ONE-BEAT FRAMES
    sc.wait()
    sc.mac(MAC_PAUSE, after_beats=0, cycles=3000)
    rng = random.Random(303)
    for index in range(60):
        stream = 1 + index % 8
        if index < 8:
            sc.write_rule(stream, **random_rule(rng, 60))
        sc.frame(stack(rng.choice(["udp4", "tcp4", "udp4_vlan", "llc"])), rng.randrange(60, 65), stream)
    return sc


def traffic(sc, rng, count, streams, long_share=0.3):
    for _ in range(count):
        length = rng.randrange(1000, 9217) if rng.random() < long_share else rng.randrange(100, 700)
        sc.safe_frame(rng, ["udp4", "tcp4", "vxlan_udp", "udp6_qinq"], length, streams)


def gen_reset(release="1.0"):
    """Generator resets alone: mid-traffic, in the first cycle after, with the MAC paused mid-jumbo."""
    sc = Scenario("gen_reset", release=release)
    rng = random.Random(404)
    streams = [1, 2, 3, 4]
    for stream in streams:
        sc.write_rule(stream, **random_rule(rng, 500))

    # DURING A TRANSFER ON RX
    traffic(sc, rng, 10, streams)
    sc.reset(GEN_RESET, TRIGGER_RX_BEATS, beats=20, hold=6, assert_ps=450, release_ps=600)
    sc.frame(stack("udp4"), 60 * BEAT, 1)
    sc.frame(stack("udp4"), 200, 1)
    traffic(sc, rng, 6, streams)

    # CONFIGURATION PACKET IN THE FIRST CYCLE AFTER
    sc.reset(GEN_RESET, TRIGGER_NOW, hold=4, assert_ps=300, release_ps=700)
    sc.write_rule(2, correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=4)
    sc.frame(stack("udp4"), 300, 2)
    traffic(sc, rng, 4, streams)

    # MAC PAUSED IN A JUMBO
    sc.wait()
    sc.write_rule(3, correct=True, field=6, value=2000)
    sc.mac(MAC_PAUSE, after_beats=30, cycles=800)
    sc.frame(stack("udp4"), 9216, 3)
    traffic(sc, rng, 3, streams, long_share=0)
    sc.reset(GEN_RESET, TRIGGER_TX_PAUSED, hold=8, assert_ps=520, release_ps=250, delay=20)
    traffic(sc, rng, 5, streams)

    # DURING A TRANSFER ON TX
    sc.write_rule(4, correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L4_PAYLOAD, count=13)
    sc.frame(stack("udp4"), 3000, 4)
    traffic(sc, rng, 4, streams, long_share=0)
    sc.reset(GEN_RESET, TRIGGER_TX_BEATS, beats=10, hold=5, assert_ps=130, release_ps=870)
    sc.frame(stack("tcp4"), 500, 4)
    traffic(sc, rng, 6, streams)

    # SHORTEST RESETS
    # Two cycles and a little more, once in an rx frame and once from just before an edge to just after one.
    for stream in streams:
        sc.write_rule(stream, **random_rule(rng, 500))
    traffic(sc, rng, 4, streams, long_share=0)
    sc.reset(GEN_RESET, TRIGGER_RX_BEATS, beats=3, hold=2, assert_ps=400, release_ps=420)
    sc.frame(stack("udp4"), 10 * BEAT, 1)
    sc.frame(stack("udp4"), 150, 1)
    traffic(sc, rng, 4, streams)
    sc.reset(GEN_RESET, TRIGGER_NOW, hold=3, assert_ps=980, release_ps=30)
    sc.write_rule(2, correct=True, field=6, add=True, value=9)
    sc.frame(stack("udp4"), 250, 2)
    traffic(sc, rng, 4, streams)

    # CONFIGURATION PACKET FIRST AFTER A RESET IN MID FRAME
    # The rule written by the first packet after the reset must edit the next frame of its stream, so the packet
    # must not be taken for the rest of the frame that the reset cut.
    sc.write_rule(3, correct=True, field=6, value=77)
    sc.frame(stack("udp4"), 200, 3)
    sc.reset(GEN_RESET, TRIGGER_RX_BEATS, beats=12, hold=4, assert_ps=350, release_ps=500)
    sc.frame(stack("udp4"), 40 * BEAT, 3)
    sc.write_rule(3, correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=6)
    sc.frame(stack("udp4"), 300, 3)
    sc.frame(stack("udp4"), 150, 1)
    return sc


def config_lookalike(rule_index, rule, beats):
    """A frame whose every beat after the first carries a valid configuration write for rule_index."""
    frame = bytearray(build(stack("udp4"), beats * BEAT, 505))
    for beat in range(1, beats):
        packet = config_packet(OPCODE_WRITE, rule_index, rule, length=BEAT, filler=beat)
        frame[beat * BEAT:(beat + 1) * BEAT] = packet
    return bytes(frame)


def unseen_losses(block, burst, later):
    """Positions in burst whose loss would leave the packets of later, offered after it, unchanged on tx."""
    def outcome(skipped):
        copy = fm.FaultInjector(block.header_bytes, block.release)
        copy.rules, copy.suspended = list(block.rules), block.suspended
        for position, packet in enumerate(burst):
            if position != skipped:
                copy.receive(packet, 0)
        return [copy.receive(data, stream) for data, stream in later]

    expected = outcome(None)
    return [position for position in range(len(burst)) if outcome(position) == expected]


def port_reset(release="1.0"):
    """Port resets alone: mid-traffic, two cycles long, with the MAC paused mid-jumbo, and in the middle of
    an rx frame whose later beats look like configuration packets."""
    sc = Scenario("port_reset", release=release)
    rng = random.Random(505)
    streams = [1, 2, 3, 4]
    for stream in streams:
        sc.write_rule(stream, **random_rule(rng, 500))

    # DURING A TRANSFER ON TX
    traffic(sc, rng, 10, streams)
    sc.reset(PORT_RESET, TRIGGER_TX_BEATS, beats=5, hold=6, assert_ps=400, release_ps=500)
    traffic(sc, rng, 6, streams)

    # TWO CYCLES
    traffic(sc, rng, 4, streams, long_share=0)
    sc.reset(PORT_RESET, TRIGGER_TX_BEATS, beats=3, hold=2, assert_ps=200, release_ps=650)
    traffic(sc, rng, 6, streams)

    # MAC PAUSED IN A JUMBO
    sc.wait()
    sc.write_rule(1, correct=False, field=3, add=True, value=1)
    sc.mac(MAC_PAUSE, after_beats=40, cycles=600)
    sc.frame(stack("udp4"), 9216, 1)
    traffic(sc, rng, 3, streams, long_share=0)
    sc.reset(PORT_RESET, TRIGGER_TX_PAUSED, hold=6, assert_ps=300, release_ps=300, delay=10)
    traffic(sc, rng, 5, streams)

    # TWO CYCLES FROM JUST BEFORE AN EDGE
    traffic(sc, rng, 4, streams, long_share=0)
    sc.reset(PORT_RESET, TRIGGER_TX_BEATS, beats=2, hold=3, assert_ps=921, release_ps=20)
    traffic(sc, rng, 4, streams)

    # IN THE MIDDLE OF AN RX FRAME
    sc.wait()
    sc.write_rule(3, correct=True, field=6, add=True, value=3)
    sc.frame(stack("udp4"), 300, 3)
    sc.reset(PORT_RESET, TRIGGER_RX_BEATS, beats=8, hold=6, assert_ps=450, release_ps=550)
    lookalike = config_lookalike(3, encode_rule(realign=REALIGN_TRUNCATE, length=61), 40)
    sc.packet(lookalike, 3, 505)
    for _ in range(4):
        sc.frame(stack("udp4"), rng.randrange(100, 600), 3)
    sc.frame(stack("udp4"), 200, 3)
    traffic(sc, rng, 4, streams)

    # GEN_CLK STOPPED THROUGH THE WHOLE RESET
    # Only the port clock runs through these resets, so the generator side can learn of them only after gen_clk
    # restarts. One falls during a transfer on tx with frames stored, the other in the middle of an rx frame.
    traffic(sc, rng, 6, streams, long_share=0)
    sc.reset(PORT_RESET, TRIGGER_TX_BEATS, beats=4, hold=2, assert_ps=350, release_ps=500, gen_clock_stopped=12)
    traffic(sc, rng, 6, streams)
    sc.wait()
    sc.frame(stack("udp4"), 200, 3)
    sc.reset(PORT_RESET, TRIGGER_RX_BEATS, beats=6, hold=3, assert_ps=150, release_ps=700, gen_clock_stopped=40)
    sc.frame(stack("udp4"), 30 * BEAT, 3)
    sc.frame(stack("udp4"), 300, 3)
    traffic(sc, rng, 4, streams)

    # IN A JUMBO ON TX, THEN JUMBOS BACK TO BACK
    # The reset falls after the jumbo's descriptor has been popped and two beats sent, so most of its beats are
    # still allocated. Each later jumbo fits only if the flush frees all of them.
    sc.wait()
    sc.write_rule(2, correct=True, field=fm.FIELD_UDP_LENGTH, add=True, value=0)
    sc.frame(stack("udp4"), 9216, 2)
    sc.reset(PORT_RESET, TRIGGER_TX_BEATS, beats=2, hold=4, assert_ps=250, release_ps=400)
    for _ in range(4):
        sc.frame(stack("udp4"), 9216, 2)
    sc.frame(stack("tcp4"), 100, 2)
    return sc


def config(release="1.0"):
    """Malformed and edge-case configuration packets, and rules that change between frames of one stream. In
    release 1.1 the suspend and resume cases follow."""
    sc = Scenario("config", release=release)
    rng = random.Random(606)
    probe = dict(correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=6)
    other = dict(correct=False, field=6, value=77)

    def check(stream):
        sc.frame(stack("udp4"), rng.randrange(80, 200), stream)

    # BACK TO BACK WITH FRAMES OF THE SAME STREAM
    check(5)
    sc.write_rule(5, **probe)
    check(5)
    sc.write_rule(5, **other)
    check(5)
    check(5)
    sc.config(OPCODE_CLEAR, 5)
    check(5)
    sc.write_rule(5, **probe)
    sc.write_rule(5, **other)
    check(5)

    # MALFORMED
    sc.write_rule(6, **probe)
    for length in (14, 15, 39):
        sc.config(OPCODE_WRITE, 6, encode_rule(**other), length=length)
        check(6)
    for length in (14, 15):
        sc.config(OPCODE_CLEAR, 6, length=length)
        check(6)
    # Opcode 0x03 is malformed in release 1.0 only; release 1.1 takes 0x04 as its unused opcode.
    for opcode in (0x00, 0x03 if release == "1.0" else 0x04, 0x81, 0xFF):
        sc.config(opcode, 6, encode_rule(**other), length=64)
        check(6)
    sc.packet(b"", 0, 0, keep=KEEP_EMPTY_LAST, tail=config_packet(OPCODE_CLEAR, 6))
    check(6)
    sc.packet(b"", 0, 0, keep=KEEP_ALL_BUT_FIRST, tail=config_packet(OPCODE_WRITE, 6, encode_rule(**other), 64))
    check(6)

    # SHORTEST VALID PACKETS, EDGE INDICES, STREAM NOT READ
    sc.config(OPCODE_CLEAR, 6, length=16, stream=6)
    check(6)
    sc.config(OPCODE_WRITE, 6, encode_rule(**probe), length=40, stream=200)
    check(6)
    sc.config(OPCODE_WRITE, 0, encode_rule(**probe), length=40, keep=KEEP_JUNK_ABOVE)
    check(0)
    sc.config(OPCODE_WRITE, 255, encode_rule(**other), length=64)
    check(255)
    sc.write_rule(7, enable=False, **probe)
    check(7)
    check(8)

    # FRAMES THAT CARRY 0x88B5 AND ARE NOT CONFIGURATION PACKETS
    sc.write_rule(9, correct=True, realign=REALIGN_TRUNCATE, length=80)
    two_beats = config_packet(OPCODE_WRITE, 10, encode_rule(**probe), length=100)
    sc.packet(two_beats, 9, 0)
    empty_last = config_packet(OPCODE_WRITE, 10, encode_rule(**probe), length=64)
    sc.packet(empty_last, 9, 0, keep=KEEP_EMPTY_LAST)
    sc.packet(empty_last, 9, 0, keep=KEEP_ALL_BUT_FIRST, tail=config_packet(OPCODE_CLEAR, 10))
    sc.packet(bytes(range(12)), 10, 0, tail=config_packet(OPCODE_WRITE, 10, encode_rule(**probe))[12:])
    check(10)

    # MANY RULES
    for stream in range(20, 60):
        sc.write_rule(stream, **random_rule(rng, 150))
    for stream in range(20, 60):
        sc.safe_frame(rng, STACKS[:12], 150, [stream])
    for stream in range(20, 60, 2):
        sc.config(OPCODE_CLEAR, stream)
    for stream in range(20, 60):
        sc.safe_frame(rng, ["udp4", "udp4_vlan", "llc", "arp"], 150, [stream])

    # FRAME SELECTION
    selection(sc)
    if release != "1.0":
        suspend_resume(sc)
    return sc


def selection(sc):
    """Frame selection at its limits: the length window, the header match at the ends of the header window
    and of the frame, reserved bits, and rule writes directly ahead of frames of their stream."""
    rng = random.Random(808)
    streams = Streams()

    def visible(length):
        """An edit that shows on any frame of this length."""
        if length >= 42:
            return dict(correct=True, field=FIELD_UDP_LENGTH, add=True, value=0x0100)
        return dict(realign=REALIGN_PAD, length=70)

    def udp_frame(length):
        """A UDP frame cut to length bytes, its seed and the uncut frame. Past the cut the bus carries the
        payload bytes of the uncut frame, so a match that reads past the frame end sees agreeing bytes."""
        seed = sc.next_seed()
        return build(stack("udp4"), max(length, 300), seed)[:length], seed, build(stack("udp4"), 300, seed)

    def match_at(source, offset, flip=0):
        word = 0
        for k in range(4):
            position = (offset + k) & 0xFFFF
            word = word << 8 | (source[position] if position < len(source) else 0)
        return word ^ flip

    def match_case(length, offset, mask, flip=0, keep=KEEP_EXACT, **window):
        data, seed, uncut = udp_frame(length)
        stream = streams.next()
        sc.write_rule(stream, offset=offset, mask=mask, match=match_at(uncut, offset, flip), **window,
                      **visible(length))
        sc.packet(data, stream, seed, keep=keep)

    # ALL FIELDS CLEAR AND ALL SET
    stream = streams.next()
    sc.write_rule(stream, **visible(60))
    for length in (60, 200, 9216):
        sc.frame(stack("udp4"), length, stream)
    stream = streams.next()
    raw = bytearray(encode_rule(**visible(60)))
    raw[10:24] = b"\xff" * 14
    sc.config(OPCODE_WRITE, stream, bytes(raw))
    for length in (60, 200, 9216):
        sc.frame(stack("udp4"), length, stream)
    stream = streams.next()
    sc.config(OPCODE_WRITE, stream, b"\xff" * fm.RULE_BYTES)
    sc.frame(stack("udp4"), 200, stream)

    # LENGTH WINDOW
    for minimum, maximum, lengths in ((100, 200, (99, 100, 200, 201)), (64, 64, (63, 64, 65)),
                                      (65, 128, (64, 65, 128, 129)), (100, 0, (99, 100, 9216)),
                                      (9216, 0, (9215, 9216)), (9216, 9216, (9215, 9216)), (0, 1, (1, 2)),
                                      (1, 0, (1, 2)), (2, 0, (1, 2)), (0, 0xFFFF, (9216,)), (0xFFFF, 0, (9216,)),
                                      (201, 200, (200, 201))):
        stream = streams.next()
        sc.write_rule(stream, min_length=minimum, max_length=maximum, **visible(min(lengths)))
        for length in lengths:
            data, seed, _ = udp_frame(length)
            sc.packet(data, stream, seed)

    # HEADER MATCH
    match_case(200, 0, 0xFFFFFFFF)
    match_case(200, 0, 0xFFFFFFFF, flip=0x01000000)
    match_case(200, 92, 0xFFFFFFFF)
    match_case(200, 92, 0xFFFFFFFF, flip=0x00000080)
    match_case(200, 93, 0xFFFFFFFF)
    match_case(200, 93, 0xFFFFFF00, flip=0x000000FF)
    match_case(200, 95, 0xFF000000, flip=0x00FFFFFF)
    match_case(200, 95, 0xFF00FF00)
    match_case(200, 96, 0, flip=0xFFFFFFFF)
    match_case(200, 96, 0x00000001)
    match_case(96, 92, 0xFFFFFFFF)
    match_case(95, 92, 0xFFFFFFFF)
    match_case(95, 92, 0xFFFFFF00)
    match_case(50, 48, 0xFFFF0000)
    match_case(50, 48, 0xFFFFFF00)
    match_case(50, 48, 0x0000FF00, keep=KEEP_JUNK_ABOVE)
    match_case(50, 46, 0x00FFFFFF, keep=KEEP_JUNK_ABOVE)
    match_case(64, 62, 0xFFFF0000)
    match_case(64, 62, 0xFFFFFF00)
    match_case(65, 62, 0xFFFFFF00)
    match_case(200, 62, 0xFFFFFFFF)
    match_case(200, 62, 0xFFFFFFFF, flip=0x00000200)
    match_case(200, 0xFFFE, 0x0000FFFF)
    match_case(200, 0xFFFF, 0, flip=0x5A5A5A5A)
    for k in range(4):
        for bit in (0, 7):
            single = 1 << (8 * (3 - k) + bit)
            match_case(200, 30, single, flip=0xFFFFFFFF ^ single)
            match_case(200, 30, single, flip=single)

    # MASKED BYTES PAST SHORT FRAMES
    # Each match word equals what the bus offers, masked bytes past the frame included, so a rule fails only
    # where the frame-end check fails it. A frame of 1 or 2 bytes is shorter than a masked byte's index, and the
    # end check must catch that on its own.
    def bus_word(data, seed, offset, mask, tail):
        padded = bytes(data) + bytes(tail)
        word = 0
        for k in range(4):
            position = offset + k
            if not mask >> (8 * (3 - k)) & 0xFF or position >= sc.block.header_bytes:
                byte = 0
            elif position < len(padded):
                byte = padded[position]
            else:
                assert position < BEAT
                byte = payload_byte(seed, position)
            word = word << 8 | byte
        return word

    def short_case(length, offset, mask, match=None, tail=b""):
        data, seed, _ = udp_frame(length)
        if match is None:
            match = bus_word(data, seed, offset, mask, tail)
        stream = streams.next()
        sc.write_rule(stream, offset=offset, mask=mask, match=match, **visible(length))
        sc.packet(data, stream, seed, tail=tail)

    short_case(1, 96, 0x0000FF00, match=0)
    short_case(1, 250, 0x000000FF)
    short_case(1, 0, 0x0000FF00)
    short_case(1, 0, 0x000000FF, tail=bytes(3))
    short_case(1, 0, 0xFF00FFFF)
    short_case(2, 0, 0x000000FF)
    short_case(2, 0, 0x000000FF, tail=bytes(2))
    short_case(2, 93, 0x000000FF)
    short_case(3, 0, 0x000000FF)
    short_case(1, 0, 0xFF000000)
    short_case(3, 0, 0xFFFFFF00)

    # WINDOW AND MATCH TOGETHER
    for window, flip in ((dict(min_length=200, max_length=200), 0), (dict(min_length=201), 0),
                         (dict(max_length=200), 0x00010000), (dict(max_length=199), 0x00010000)):
        match_case(200, 6, 0xFFFFFFFF, flip=flip, **window)

    # MATCH ON BYTES AS RECEIVED
    # The UDP length is compared and written by the same rule, and an insert at L3 moves the compared bytes.
    data, seed, _ = udp_frame(200)
    for match in (match_at(data, 38), 0x0BAD0000):
        stream = streams.next()
        sc.write_rule(stream, field=FIELD_UDP_LENGTH, value=0x0BAD, offset=38, mask=0xFFFF0000, match=match)
        sc.packet(data, stream, seed)
    data, seed, _ = udp_frame(200)
    stream = streams.next()
    sc.write_rule(stream, correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L3, count=8, offset=40,
                  match=match_at(data, 40), mask=0xFFFFFFFF)
    sc.packet(data, stream, seed)

    # RESERVED BITS
    for index, bits in enumerate(RESERVED_BITS):
        for bit in range(8):
            if bits >> bit & 1:
                stream = streams.next()
                sc.write_rule(stream, reserved_bits=1 << (8 * (7 - index) + bit), **visible(100))
                sc.frame(stack("udp4"), 100, stream)
    stream = streams.next()
    sc.write_rule(stream, reserved_bits=int.from_bytes(RESERVED_BITS, "big"), **visible(100))
    sc.frame(stack("udp4"), 100, stream)
    sc.write_rule(stream, **visible(100))
    sc.frame(stack("udp4"), 100, stream)

    # SHORTEST WRITE
    # Rule byte 23, the last byte of a 40-byte write, is the mask of frame byte 3, which is zero.
    stream = streams.next()
    sc.config(OPCODE_WRITE, stream, encode_rule(match=0x5A, mask=0xFF, **visible(100)), length=40)
    sc.frame(stack("udp4"), 100, stream)
    sc.config(OPCODE_WRITE, stream, encode_rule(match=0x5A, **visible(100)), length=40)
    sc.frame(stack("udp4"), 100, stream)

    # WRITES DIRECTLY AHEAD OF FRAMES
    # No gap on rx: each frame's first beat is taken in the cycle after the write that it must see.
    sc.wait()
    stream = streams.next()
    edit = visible(60)
    for length, fields in ((60, {}), (61, dict(max_length=60)), (62, dict(min_length=63)),
                           (63, dict(mask=0x02000000)), (64, dict(reserved_bits=0x80 << 8)), (65, {}),
                           (300, dict(offset=0, match=0x02000000, mask=0xFF000000))):
        sc.write_rule(stream, **fields, **edit)
        sc.frame(stack("udp4"), length, stream)
    sc.write_rule(stream, max_length=299, **edit)
    sc.frame(stack("udp4"), 300, stream)
    sc.write_rule(stream, **edit)
    sc.write_rule(stream, min_length=61, **edit)
    sc.frame(stack("udp4"), 60, stream)
    sc.write_rule(stream, min_length=61, **edit)
    sc.write_rule(stream, **edit)
    sc.frame(stack("udp4"), 60, stream)
    sc.config(OPCODE_CLEAR, stream)
    sc.frame(stack("udp4"), 60, stream)
    sc.write_rule(stream, **edit)
    sc.frame(stack("udp4"), 60, stream)
    other = streams.next()
    sc.write_rule(other, min_length=100, **edit)
    for index in range(8):
        sc.frame(stack("udp4"), 60 + index, (stream, other)[index % 2])

    # RANDOM WINDOWS AND MATCHES NEAR THEIR LIMITS
    sc.wait()
    for _ in range(150):
        name = rng.choice(["udp4", "udp4_vlan", "tcp4", "udp6_qinq", "vxlan_udp", "llc"])
        length = rng.choice([rng.randrange(1, 100), rng.randrange(60, 400), rng.randrange(400, 2000)])
        seed = sc.next_seed()
        uncut = build(stack(name), max(length, header_length(name), 300), seed)
        data = uncut[:length]
        rule = random_rule(rng, length, selection=False)
        if rng.random() < 0.5 and length > 1:
            rule.update(realign=REALIGN_TRUNCATE, length=rng.randrange(1, length))
        if fm.deletes_into_header(data, encode_rule(**rule)):
            rule["realign"] = REALIGN_NONE
        if rng.random() < 0.5:
            rule.update(min_length=max(0, length + rng.choice([-1, 0, 0, 1, -rng.randrange(200)])),
                        max_length=rng.choice([0, length - 1, length, length, length + 1, length + rng.randrange(200)]))
        offset = rng.choice([0, rng.randrange(96), rng.randrange(88, 100), max(0, length - rng.randrange(6)),
                             rng.randrange(0xFFF9, 0x10000)])
        mask = rng.choice([0, 0xFFFFFFFF, 1 << rng.randrange(32), rng.getrandbits(32),
                           rng.getrandbits(32) & rng.choice([0xFF000000, 0x00FF0000, 0x0000FF00, 0x000000FF])])
        flip = 1 << rng.randrange(32) if rng.random() < 0.3 else 0
        rule.update(offset=offset, match=match_at(uncut, offset, flip) & mask | rng.getrandbits(32) & ~mask,
                    mask=mask)
        stream = streams.next()
        sc.write_rule(stream, gap=rng.choice([0, 0, 1]), **rule)
        sc.packet(data, stream, seed, **random_keep(rng))


def suspend_resume(sc):
    """Release 1.1: suspend and resume at frame boundaries in mid-traffic, rules changed while suspended,
    malformed suspend packets, and each reset alone while suspended."""
    rng = random.Random(909)
    edits = {31: dict(correct=True, field=FIELD_UDP_LENGTH, add=True, value=0x0100),
             32: dict(correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=6),
             33: dict(correct=False, field=6, value=77),
             34: dict(correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L4_PAYLOAD, count=13)}
    streams = list(edits)

    def suspend(state, flags=0, **options):
        sc.packet(suspend_packet(state, **options), flags=flags)

    def check(stream, edited, flags=0, length=None):
        """A UDP frame of the stream, with the model's verdict on whether it leaves edited."""
        seed = sc.next_seed()
        data = build(stack("udp4"), length or rng.randrange(80, 200), seed)
        out = sc.packet(data, stream, seed, flags=flags)
        assert (out != data) == edited, f"{sc.name} item {len(sc.items) - 1}: edited {out != data}"

    def mixed(count, long_share=0.1):
        traffic(sc, rng, count, streams, long_share)

    # SUSPEND AND RESUME IN MID-TRAFFIC
    # Frames of the same stream sit directly ahead of and behind each packet, with more in the pipeline.
    for stream, rule in edits.items():
        sc.write_rule(stream, **rule)
    mixed(6)
    check(31, True)
    suspend(1, flags=FLAG_BACK_TO_BACK)
    check(31, False, FLAG_BACK_TO_BACK)
    mixed(6)
    check(32, False)
    suspend(0, flags=FLAG_BACK_TO_BACK)
    check(32, True, FLAG_BACK_TO_BACK)
    mixed(6)

    # REPEATED SUSPEND AND RESUME
    # The state is one bit: a resume while running changes nothing, and one resume ends two suspends.
    suspend(0)
    check(33, True, FLAG_BACK_TO_BACK)
    suspend(1)
    suspend(1, flags=FLAG_BACK_TO_BACK)
    check(33, False, FLAG_BACK_TO_BACK)
    suspend(0, flags=FLAG_BACK_TO_BACK)
    check(33, True, FLAG_BACK_TO_BACK)

    # RULES CHANGED WHILE SUSPENDED
    # Stream 31 gets a truncation in place of its length edit, stream 32 is cleared and stream 35 gets its first
    # rule. None of it shows until the resume, after which each frame follows the rule as last written.
    suspend(1)
    sc.write_rule(31, flags=FLAG_BACK_TO_BACK, realign=REALIGN_TRUNCATE, length=70)
    check(31, False, FLAG_BACK_TO_BACK)
    sc.config(OPCODE_CLEAR, 32, flags=FLAG_BACK_TO_BACK)
    check(32, False, FLAG_BACK_TO_BACK)
    sc.write_rule(35, **edits[33])
    check(35, False)
    check(32, False)
    suspend(0)
    check(31, True, FLAG_BACK_TO_BACK)
    check(32, False, FLAG_BACK_TO_BACK)
    check(35, True, FLAG_BACK_TO_BACK)
    sc.write_rule(32, **edits[32])

    # MALFORMED WHILE RUNNING
    # Each packet would suspend the rules if its flaw were missed. The 16-byte one carries 0x01 in byte 16 on the
    # bus, past its last enabled byte.
    sc.packet(suspend_packet(1, length=16), tail=b"\x01")
    check(33, True, FLAG_BACK_TO_BACK)
    for bit in range(1, 8):
        suspend(1, byte16=1 << bit | 1)
        check(33, True, FLAG_BACK_TO_BACK)
    suspend(1, byte16=0xFF, length=64)
    check(33, True, FLAG_BACK_TO_BACK)

    # MALFORMED WHILE SUSPENDED
    # Each packet would resume the rules if its flaw were missed. The shortest well-formed suspend comes first.
    suspend(1, length=17)
    check(33, False, FLAG_BACK_TO_BACK)
    sc.packet(suspend_packet(0, length=16), keep=KEEP_JUNK_ABOVE, tail=b"\x00")
    check(33, False, FLAG_BACK_TO_BACK)
    for bit in range(1, 8):
        suspend(0, byte16=1 << bit)
        check(33, False, FLAG_BACK_TO_BACK)
    suspend(0, byte16=0xFE)
    check(33, False, FLAG_BACK_TO_BACK)
    suspend(0, length=64)
    check(33, True, FLAG_BACK_TO_BACK)

    # INDEX NOT READ
    # Rule 0xA5 is enabled, and a packet that took byte 15 as a rule number would clear or write it.
    sc.write_rule(0xA5, **edits[34])
    suspend(1, index=0xA5)
    check(0xA5, False, FLAG_BACK_TO_BACK)
    suspend(0, index=0xA5, length=64)
    check(0xA5, True, FLAG_BACK_TO_BACK)
    check(34, True)

    # GENERATOR RESET WHILE SUSPENDED
    # The reset cuts a frame on rx. The write in the first cycle after it applies with no resume packet.
    suspend(1)
    mixed(4, long_share=0)
    sc.reset(GEN_RESET, TRIGGER_RX_BEATS, beats=3, hold=4, assert_ps=350, release_ps=500)
    sc.frame(stack("udp4"), 20 * BEAT, 31)
    sc.write_rule(34, **edits[34])
    check(34, True, FLAG_BACK_TO_BACK)
    check(31, False, FLAG_BACK_TO_BACK)

    # PORT RESET WHILE SUSPENDED
    # The reset falls during a transfer on tx with frames stored. The frame offered in the first cycle after it
    # must still leave unchanged, and the resume that follows must edit the next one.
    for stream, rule in edits.items():
        sc.write_rule(stream, **rule)
    check(33, True)
    suspend(1)
    mixed(6)
    sc.frame(stack("udp4"), 2000, 32)
    sc.reset(PORT_RESET, TRIGGER_TX_BEATS, beats=4, hold=4, assert_ps=400, release_ps=500)
    check(33, False)
    mixed(3, long_share=0)
    check(31, False)
    suspend(0, flags=FLAG_BACK_TO_BACK)
    check(31, True, FLAG_BACK_TO_BACK)
    check(33, True, FLAG_BACK_TO_BACK)

    # ONE-BEAT FRAMES DIRECTLY AHEAD OF A PACKET
    # A one-beat frame reads its rule in the cycle before the packet reaches the decoder, so it shows whether the
    # new state leaks into the frame ahead. Each frame here is 60 bytes.
    sc.write_rule(33, **edits[33])
    mixed(2, long_share=0)
    check(33, True, length=60)
    suspend(1, flags=FLAG_BACK_TO_BACK)
    check(33, False, FLAG_BACK_TO_BACK, length=60)
    check(33, False, length=60)
    suspend(0, flags=FLAG_BACK_TO_BACK)
    check(33, True, FLAG_BACK_TO_BACK, length=60)

    # SHORTEST SUSPEND WITH JUNK KEEP
    # Keep bits 0 to 16 are set, bit 17 is clear and the bits above it are random, over bytes of 0xFF.
    sc.packet(suspend_packet(1, length=17), keep=KEEP_JUNK_ABOVE, tail=b"\xff" * 8)
    check(33, False, FLAG_BACK_TO_BACK, length=60)
    suspend(0)
    check(33, True, FLAG_BACK_TO_BACK, length=60)

    # FRAME THAT CARRIES 0x88B5 AND A SUSPEND
    # Two beats make it an ordinary frame, so it is truncated by rule 9 and suspends nothing.
    sc.write_rule(9, correct=True, realign=REALIGN_TRUNCATE, length=80)
    lookalike = suspend_packet(1, length=100)
    assert sc.packet(lookalike, 9, 0) != lookalike
    check(33, True, FLAG_BACK_TO_BACK, length=60)

    # GENERATOR RESET DIRECTLY BEHIND A SUSPEND
    # The suspend is the last beat before the reset, so it still sits in the first stage when the reset ends. The
    # wait lets the frames above leave first, because the reset drops every stored frame.
    sc.wait()
    suspend(1)
    sc.reset(GEN_RESET, TRIGGER_NOW, hold=4, assert_ps=100, release_ps=500)
    sc.write_rule(33, **edits[33])
    check(33, True, FLAG_BACK_TO_BACK, length=60)

    # PACKETS IN THE PORT-RESET DRAIN
    # The reset falls on a one-beat frame with configuration packets back to back behind it. Those taken before
    # rx_ready falls and still in the skid buffer are handled while the port side drains. Which of them that is
    # depends on the clock phase, so the loss of any one packet must change a later frame.
    def drain_case(burst, later):
        """later holds packets and (stream, edited) frames of 60 bytes."""
        offered = []
        for entry in later:
            if isinstance(entry, bytes):
                offered.append((entry, 0, 0, None))
            else:
                seed = sc.next_seed()
                offered.append((build(stack("udp4"), 60, seed), entry[0], seed, entry[1]))
        unseen = unseen_losses(sc.block, burst, [(data, stream) for data, stream, _, _ in offered])
        assert not unseen, f"{sc.name}: the loss of burst packet {unseen} changes nothing"
        sc.reset(PORT_RESET, TRIGGER_RX_BEATS, beats=1, hold=4, assert_ps=100, release_ps=500)
        sc.frame(stack("udp4"), 60, 33)
        for position, packet in enumerate(burst):
            sc.packet(packet, flags=FLAG_BACK_TO_BACK if position == 0 else 0)
        for data, stream, seed, edited in offered:
            out = sc.packet(data, stream, seed)
            assert edited is None or (out != data) == edited, f"{sc.name} item {len(sc.items) - 1}"

    sc.wait()
    drained = range(40, 48)
    for stream in drained:
        sc.write_rule(stream, **edits[33])
    mixed(3, long_share=0)
    clears = [config_packet(OPCODE_CLEAR, stream) for stream in drained]
    drain_case(clears[0:3] + [suspend_packet(1)] + clears[3:5],
               [(stream, False) for stream in drained] + [suspend_packet(0)]
               + [(stream, stream >= 45) for stream in drained])

    for stream in drained:
        sc.write_rule(stream, **edits[33])
    suspend(1)
    mixed(3, long_share=0)
    drain_case([clears[0], clears[1], suspend_packet(0)] + clears[2:5],
               [(stream, stream >= 45) for stream in drained])
    check(33, True)


def stalls():
    """Random MAC back-pressure and random gaps on rx, with edits that grow frames."""
    sc = Scenario("stalls")
    rng = random.Random(707)
    sc.mac(MAC_RANDOM, ready_per_256=128)
    for stream in range(8):
        sc.write_rule(stream, **random_rule(rng, 400))
    for index in range(260):
        if index % 10 == 9:
            stream = rng.randrange(8)
            sc.write_rule(stream, gap=rng.randrange(3), **random_rule(rng, 400))
            continue
        length = rng.randrange(60, 700 if rng.random() < 0.95 else 9217)
        sc.safe_frame(rng, STACKS, length, range(8), gap=rng.choice([0, 0, 1, 2, 5]), flags=FLAG_RX_GAPS,
                      keep=rng.choice([KEEP_EXACT, KEEP_JUNK_ABOVE]))
    return sc


def buffer_full(release="1.0"):
    """Back-to-back frames that fill the frame buffer to its last beat while the MAC is paused."""
    sc = Scenario("buffer_full", release=release)
    sc.write_rule(1, correct=True, field=fm.FIELD_UDP_LENGTH, add=True, value=0)
    sc.write_rule(2, correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=5)
    sc.write_rule(3, correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L4_PAYLOAD, count=64)
    cases = (([9216, 9216], 1, 0), ([6400, 6400, 6400], 2, 0), ([9216, 4000, 3000, 2000], 0, 0),
             ([4096] * 5, 3, 0), ([9216] + [500] * 20, 0, 0), ([9216, 9216, 9216], 1, 40), ([1000] * 24, 2, 7))
    for lengths, stream, after_beats in cases:
        sc.wait()
        sc.mac(MAC_PAUSE, after_beats=after_beats, cycles=700)
        for length in lengths:
            sc.frame(stack("udp4"), length, stream)
    return sc


def linerate():
    """A MAC paced at line rate, after a jumbo followed by short frames."""
    sc = Scenario("linerate")
    line_rate_rounds(sc, 3)
    return sc


def line_rate_rounds(sc, rounds):
    """Latency frames in every phase bin, which set the bound on an idle MAC, then rounds of a jumbo and twenty
    60-byte frames with the MAC paced at line rate."""
    sc.mac(MAC_READY)
    for phase_bin in range(16):
        sc.wait(idle=3, phase_bin=phase_bin)
        sc.frame(stack("udp4"), 60, 0, flags=FLAG_LATENCY)
    sc.wait(idle=2)
    sc.mac(MAC_LINE_RATE)
    for _ in range(rounds):
        sc.frame(stack("udp4"), 9216, 0, flags=FLAG_LINE_RATE)
        for _ in range(20):
            sc.frame(stack("udp4"), 60, 0, flags=FLAG_LINE_RATE)


RUNS = [workload, latency, edits, header_deletes, review, gen_reset, port_reset, config, stalls,
        buffer_full, linerate]


# RUNS OF RELEASE 2.0
# One frame entry per buffer beat. The runs of release 1.0 that fill the stores and reset each domain are kept
# whole, and cases that fill, wrap and flush the entry store follow them. The throughput run measures what the 16
# entries of the earlier releases limit behind a jumbo.

SHORT_STACKS = ["udp4", "udp4_vlan", "tcp4", "udp6_qinq", "llc", "arp"]


def one_beat_frames(sc, rng, count, streams):
    for _ in range(count):
        sc.safe_frame(rng, SHORT_STACKS, rng.randrange(40, 65), streams)


def throughput(release):
    """Ten rounds at line rate, then an always-ready MAC with 150 frames of 60 bytes behind each jumbo, whose
    rx beats are counted."""
    sc = Scenario("throughput", release=release)
    line_rate_rounds(sc, 10)

    # JUMBO MIX
    sc.wait()
    sc.mac(MAC_READY)
    sc.write_rule(1, correct=True, field=fm.FIELD_UDP_LENGTH, add=True, value=0)
    sc.write_rule(2, correct=True, field=3, add=True, value=1)
    sc.write_rule(3, correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=4)
    for _ in range(5):
        sc.frame(stack("udp4"), 9216, 3, flags=FLAG_RX_WINDOW)
        for index in range(150):
            sc.frame(stack("udp4"), 60, index % 3, flags=FLAG_RX_WINDOW)
    return sc


def deep_buffer_full(release):
    """Release 1.0's run, then one-beat frames that fill the entries and the buffer together behind a paused
    MAC and drain, so that the entry pointers pass 256 and 512; mixed lengths under back-pressure; and a fill of
    two-beat frames that only the buffer limits."""
    sc = buffer_full(release)
    rng = random.Random(2001)
    streams = range(5)
    sc.wait()
    sc.write_rule(1, correct=True, field=fm.FIELD_UDP_LENGTH, add=True, value=0)
    sc.write_rule(2, correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=5)
    sc.write_rule(3, correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L4_PAYLOAD, count=4)
    sc.write_rule(4, correct=False, realign=REALIGN_TRUNCATE, length=40)

    # ENTRIES AND BUFFER FULL TOGETHER
    sc.mac(MAC_READY)
    sc.wait()
    sc.mac(MAC_PAUSE, cycles=800, frames_min=sc.block.frames_held(1))
    for index in range(600):
        sc.frame(stack("udp4"), 60, index % 5)

    # MIXED LENGTHS UNDER BACK-PRESSURE
    sc.wait()
    sc.mac(MAC_RANDOM, ready_per_256=100)
    for _ in range(300):
        sc.safe_frame(rng, SHORT_STACKS, rng.choice([60, 64, 65, 100, 128, 129, 200]), streams)

    # BUFFER FULL FIRST
    sc.wait()
    sc.mac(MAC_READY)
    sc.mac(MAC_PAUSE, cycles=800, frames_min=sc.block.frames_held(2))
    for index in range(200):
        sc.frame(stack("udp4"), 128, index % 5)
    return sc


def entry_resets(sc, kind):
    """Resets of one domain with more than 16 frames stored and the entry pointers past 256, each followed by an
    access in the first cycle after it and by a fill that needs every entry back."""
    rng = random.Random(2002 if kind == GEN_RESET else 2003)
    streams = [1, 2, 3, 4]
    sc.wait()
    for stream in streams:
        sc.write_rule(stream, **random_rule(rng, 60, grow=False))

    def refill():
        one_beat_frames(sc, rng, 300, streams)
        sc.wait()
        sc.mac(MAC_PAUSE, cycles=800, frames_min=sc.block.frames_held(1))
        one_beat_frames(sc, rng, 300, streams)
        sc.wait()

    def first_access():
        if kind == GEN_RESET:
            sc.write_rule(2, correct=True, field=fm.FIELD_UDP_LENGTH, add=True, value=5)
        sc.frame(stack("udp4"), 60, 2)
        one_beat_frames(sc, rng, 20, streams)

    # POINTERS PAST 256
    sc.mac(MAC_READY)
    one_beat_frames(sc, rng, 300, streams)

    # IN AN RX FRAME, 60 FRAMES STORED
    # The pause ends before a port reset does, so the MAC is ready in the first port cycle after it.
    sc.wait()
    sc.mac(MAC_PAUSE, cycles=120 if kind == PORT_RESET else 400)
    one_beat_frames(sc, rng, 60, streams)
    sc.reset(kind, TRIGGER_RX_BEATS, beats=3, hold=100 if kind == PORT_RESET else 4, assert_ps=350, release_ps=500)
    sc.frame(stack("udp4"), 10 * BEAT, 1)
    first_access()
    refill()

    # 250 FRAMES STORED
    # The flush steps the entry read pointer over nearly every entry.
    sc.mac(MAC_PAUSE, cycles=700)
    one_beat_frames(sc, rng, 250, streams)
    sc.reset(kind, TRIGGER_TX_PAUSED, hold=3, assert_ps=980, release_ps=30, delay=20)
    first_access()
    refill()

    # DURING A TRANSFER ON TX BEHIND A SLOW MAC
    sc.mac(MAC_RANDOM, ready_per_256=40)
    one_beat_frames(sc, rng, 60, streams)
    sc.reset(kind, TRIGGER_TX_BEATS, beats=1, hold=2, assert_ps=200, release_ps=650)
    first_access()
    sc.mac(MAC_READY)
    one_beat_frames(sc, rng, 40, streams)
    return sc


def deep_gen_reset(release):
    return entry_resets(gen_reset(release), GEN_RESET)


def deep_port_reset(release):
    return entry_resets(port_reset(release), PORT_RESET)


DEEP_RUNS = {"gen_reset": deep_gen_reset, "port_reset": deep_port_reset, "buffer_full": deep_buffer_full,
             "throughput": throughput}


# OVERLAPPING RESETS (RELEASE 2.1)
# Times are in ps from the anchor, a gen_clk edge. With the review's port phase of 346 ps the anchor is the
# review's 100.000 ns, so gen_clk edges fall on whole ns and port_clk edges at 100.346 + k x 0.941 ns.
REVIEW_PHASE = 346
REVIEW_ZERO = 100_000
ORDERS = {"gen first, gen first": ("gen", "gen"), "gen first, port first": ("gen", "port"),
          "port first, gen first": ("port", "gen"), "port first, port first": ("port", "port")}
EDGE_MARGIN = 40                            # ps between a window's end and an edge, beyond the phase tolerance
SWEEP_TOLERANCE = 29                        # 16 gen_clk cycles reach every phase within 29 ps
KEPT_MOST_CASES = ((120, 1), (120, 14), (120, 28), (60, 5), (60, 14), (200, 13), (30, 2), (200, 3))


def review_time(ns):
    """A time of the review, in ns, as ps from the anchor."""
    return round(ns * 1000) - REVIEW_ZERO


def sweep_tolerance(length):
    """Phase tolerance of a window: a short one needs the exact phase, which the bench may wait up to 941 gen_clk
    cycles for, and a longer one is placed within 16 cycles, while the configuration packet is still in flight."""
    return SWEEP_TOLERANCE if length >= 300 else 0


def window_edges(start, length, phase=REVIEW_PHASE, slack=0, tolerance=0):
    """gen_clk and port_clk edges inside a window, or None where one lies within slack of either end."""
    edges = {"gen": [k * GEN_PERIOD_PS for k in range(-40, 60)],
             "port": [phase + k * PORT_PERIOD_PS for k in range(-40, 60)]}
    counts = {}
    for clock, times in edges.items():
        margin = slack + (tolerance if clock == "port" else 0)
        if any(abs(time - start) <= margin or abs(time - start - length) <= margin for time in times):
            return None
        counts[clock] = sum(start < time < start + length for time in times)
    return counts


def place_window(length, wanted):
    """Start of an overlap window of the given length, near the anchor, that holds edges of the wanted clocks
    only ("gen", "port", "none" or "both"), or None."""
    slack = max(0, min(EDGE_MARGIN, (length - 2) // 2))
    for start in range(-1500, 3000):
        counts = window_edges(start, length, slack=slack, tolerance=sweep_tolerance(length))
        if counts is None:
            continue
        held = "both" if counts["gen"] and counts["port"] else "gen" if counts["gen"] else \
            "port" if counts["port"] else "none"
        if held == wanted:
            return start
    return None


def overlap_edges(order, start, length, outer=3000):
    """Fall and rise of each reset for a window of both low. The reset that falls first falls outer ps before
    the window, and the one that rises last rises outer ps after it."""
    first_fall, first_rise = ORDERS[order]
    edges = {"gen": [None, None], "port": [None, None]}
    second_fall = "port" if first_fall == "gen" else "gen"
    last_rise = "port" if first_rise == "gen" else "gen"
    edges[first_fall][0] = start - outer
    edges[second_fall][0] = start
    edges[first_rise][1] = start + length
    edges[last_rise][1] = start + length + outer
    return tuple(edges["gen"]), tuple(edges["port"])


def overlap_sweep():
    """Cases of the sweep: order, window length and the clocks whose edges the window holds. A window shorter than
    two cycles of the inner reset's own clock is possible only where the resets are staggered."""
    cases = []
    for order, (first_fall, first_rise) in ORDERS.items():
        nested = first_fall != first_rise
        lengths = [2050, 2600, 4100, 7300] if nested else [5, 40, 150, 330, 600, 900, 1250, 2600, 5300]
        for length in lengths:
            for wanted in ("gen", "port", "none", "both"):
                start = place_window(length, wanted)
                if start is not None:
                    cases.append((order, start, length, wanted))
    return cases


def one_beat_frame(sc, stream=0, gap=0):
    sc.frame(stack("udp4"), 60, stream, gap=gap)


def overlap_case(sc, rng, streams, gen, port, phase, tolerance, trigger, suspend=None, first="rule"):
    """Traffic and a configuration packet in flight, the overlap, and an access in the first gen_clk cycle after
    the later release."""
    traffic(sc, rng, 3, streams, long_share=0.2)
    if trigger == TRIGGER_TX_BEATS:
        sc.safe_frame(rng, ["udp4"], 1500, streams)
    if suspend is not None:
        sc.packet(suspend_packet(suspend), 0)
    stream = rng.choice(streams)
    sc.write_rule(stream, **random_rule(rng, 500))
    if trigger == TRIGGER_RX_BEATS:
        sc.overlap(gen, port, phase, tolerance, TRIGGER_RX_BEATS, beats=3)
        sc.frame(stack("udp4"), 10 * BEAT, stream)
    else:
        sc.overlap(gen, port, phase, tolerance, trigger, beats=2 if trigger == TRIGGER_TX_BEATS else 0)

    # FIRST ACCESS
    if first == "rule":
        sc.write_rule(stream, correct=True, field=fm.FIELD_UDP_LENGTH, add=True, value=7)
    sc.frame(stack("udp4"), 200, stream)
    for other in streams:
        if other != stream:
            sc.write_rule(other, **random_rule(rng, 500))
    traffic(sc, rng, 2, streams, long_share=0)


def review_cases(sc):
    """RS-1 and its mirror as the review gives them, each after one one-beat frame with nothing else stored, and
    the separated cases at the erratum's gap of one gen_clk cycle."""
    cases = [("gen", (100.6, 110.0), (90.0, 101.2)),
             ("port", (90.0, 101.4), (101.1, 120.0)),
             ("gen", (90.5, 100.5), (101.5, 110.5)),
             ("port", (101.2, 110.0), (90.2, 100.2))]
    for stream, gen, port in cases:
        sc.wait()
        one_beat_frame(sc)
        sc.wait()
        sc.overlap(tuple(review_time(t) for t in gen), tuple(review_time(t) for t in port), REVIEW_PHASE)
        one_beat_frame(sc)
        sc.frame(stack("udp4"), 300, 0)


def overlap_cases(sc, orders=tuple(ORDERS), suspend=False):
    """The sweep of every order and window, the triggers taken in turn; with suspend set, a suspend or resume
    packet is in flight with the rule write."""
    rng = random.Random(2101 + len(orders) + suspend)
    streams = [1, 2, 3, 4]
    sc.mac(MAC_RANDOM, ready_per_256=160)
    for stream in streams:
        sc.write_rule(stream, **random_rule(rng, 500))
    triggers = [TRIGGER_NOW, TRIGGER_RX_BEATS, TRIGGER_TX_BEATS]
    for number, (order, start, length, wanted) in enumerate(case for case in overlap_sweep() if case[0] in orders):
        gen, port = overlap_edges(order, start, length)
        trigger = triggers[number % len(triggers)]
        overlap_case(sc, rng, streams, gen, port, REVIEW_PHASE, sweep_tolerance(length), trigger,
                     suspend=(number % 2 == 0) if suspend else None, first="rule" if number % 2 else "frame")
    sc.wait()
    sc.mac(MAC_READY)


def late_port_resets(sc):
    """A port reset that falls 11 to 21 ns after a generator reset rises, across the end of the generator
    reset's flush. Where the flush ends in the first gen_clk edges after the fall, rx_ready rises for up to 3
    edges and the rule write waiting in the first cycle after is taken, as the interface notes allow."""
    rng = random.Random(2102)
    streams = [1, 2, 3, 4]
    for delay in range(11000, 21000, 450):
        traffic(sc, rng, 2, streams, long_share=0)
        sc.overlap((-4000, 0), (delay, delay + 3000))
        sc.write_rule(2, correct=True, field=fm.FIELD_UDP_LENGTH, add=True, value=7)
        sc.frame(stack("udp4"), 200, 2)
        sc.write_rule(1, correct=True, field=fm.FIELD_UDP_LENGTH, add=True, value=3)
        sc.frame(stack("udp4"), 300, 1)
        sc.frame(stack("udp4"), 100, 2)


def short_port_resets(sc):
    """A port reset of about two port_clk cycles that falls just before a generator reset and rises 4 to 6 ns
    before it. Both sides zero their crossing pointers, and the port side leaves reset before the generator
    side's zeroed write pointer has crossed to it."""
    rng = random.Random(2103)
    streams = [1, 2, 3, 4]
    for port_fall, port_length, gen_after, gen_length, phase in ((-5478, 1983, 213, 6310, 599),
                                                                  (-5000, 1950, 150, 5900, ANY_PHASE),
                                                                  (-5200, 2100, 300, 6500, ANY_PHASE),
                                                                  (-4800, 2000, 250, 6100, ANY_PHASE)):
        sc.wait()
        sc.mac(MAC_PAUSE, cycles=60)
        traffic(sc, rng, 4, streams, long_share=0)
        sc.overlap((port_fall + gen_after, port_fall + gen_after + gen_length), (port_fall, port_fall + port_length),
                   phase)
        sc.write_rule(3, correct=True, field=fm.FIELD_UDP_LENGTH, add=True, value=5)
        sc.frame(stack("udp4"), 200, 3)
        traffic(sc, rng, 3, [3], long_share=0)


def kept_bounds(sc):
    """Generator resets at both ends of what the interface notes allow a reset to keep. One-beat frames spaced
    apart behind a paused MAC keep the paused case's least count, and one-beat frames, most with a delete, behind
    a slow MAC keep the most at some of these resets. The bench checks that both ends are reached."""
    rng = random.Random(2104)

    def rules():
        sc.write_rule(1, correct=True, field=fm.FIELD_UDP_LENGTH, add=True, value=0)
        sc.write_rule(2, correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=4)

    # LEAST COUNT
    for gap in (8, 16):
        sc.wait()
        rules()
        sc.mac(MAC_PAUSE, cycles=500)
        for _ in range(10):
            sc.frame(stack("udp4"), 60, 1, gap=gap)
        sc.reset(GEN_RESET, TRIGGER_TX_PAUSED, hold=4, assert_ps=300, release_ps=500, delay=150)
        sc.wait()
        sc.mac(MAC_READY)
        one_beat_frame(sc, 1)

    # MOST KEPT
    for ready, delay in KEPT_MOST_CASES:
        sc.wait()
        rules()
        sc.mac(MAC_RANDOM, ready_per_256=ready)
        for _ in range(48):
            sc.frame(stack("udp4"), 60, 2 if rng.random() < 0.75 else 1)
        sc.reset(GEN_RESET, TRIGGER_NOW, hold=4, assert_ps=rng.randrange(1000), release_ps=500, delay=delay)
        sc.wait()
        sc.mac(MAC_READY)
        one_beat_frame(sc, 1)


def erratum_cases(sc):
    """Release 1.0 to 2.0's integration rule: the resets apart by one gen_clk cycle, the slower clock, in both
    orders and at port phases across the period, and both held low together for 8 gen_clk cycles in each order
    of the edges. Every case keeps to the rule, so the earlier releases must pass it."""
    rng = random.Random(2105)
    streams = [1, 2, 3, 4]
    sc.mac(MAC_RANDOM, ready_per_256=160)
    for stream in streams:
        sc.write_rule(stream, **random_rule(rng, 500))
    cases = []
    for phase in range(46, PORT_PERIOD_PS, 150):
        cases.append(((-4000, 500), (500 + GEN_PERIOD_PS, 4500), phase))
        cases.append(((500 + GEN_PERIOD_PS, 4500), (-4000, 500), phase))
    for order in ORDERS:
        gen, port = overlap_edges(order, 500, 8 * GEN_PERIOD_PS)
        cases.append((gen, port, REVIEW_PHASE))
    triggers = [TRIGGER_NOW, TRIGGER_RX_BEATS, TRIGGER_TX_BEATS]
    for number, (gen, port, phase) in enumerate(cases):
        overlap_case(sc, rng, streams, gen, port, phase, 0, triggers[number % len(triggers)],
                     first="rule" if number % 2 else "frame")
    sc.wait()
    sc.mac(MAC_READY)


# RESETS DURING A FLUSH (RELEASE 2.1)
# Review finding R21-1: a generator reset of about 2 ns that falls while a port reset's flush is requested. Each
# case is (first reset, second reset, its length in ps, its fall after the first release in ps, port phase, phase
# tolerance). The cases at exact phases are those that left rx_ready low for good on release 2.0's RTL in a sweep
# of 20 phases and offsets of 0 to 12 ns in 50 ps steps, with the review's own case first. That sweep found none
# with the second reset held for 2.15, 2.2, 2.3, 2.5 or 8 ns.
FLUSH_RESET_FIRST = 2500
FLUSH_RESET_HITS = [("port", "gen", 2000, 3600, 606, 0)] + [
    ("port", "gen", 2000, offset - FLUSH_RESET_FIRST, phase, 0) for phase, offset in
    ((612, 6050), (612, 6100), (659, 7050), (659, 7100), (706, 7050), (706, 7100), (706, 7150), (753, 8050),
     (753, 8100), (753, 8150), (800, 9050), (800, 9100), (800, 9150), (847, 10050), (847, 10100))] + [
    ("port", "gen", 2050, offset - FLUSH_RESET_FIRST, phase, 0) for phase, offset in
    ((612, 6050), (659, 7050), (706, 7050), (706, 7100), (753, 8050), (753, 8100), (800, 9050), (800, 9100),
     (847, 10050))] + [
    (first, "gen", 2100, offset - FLUSH_RESET_FIRST, phase, 0) for first in ("port", "gen") for phase, offset in
    ((706, 7050), (753, 8050), (800, 9050))] + [
    ("gen", "gen", 2000, offset - FLUSH_RESET_FIRST, phase, 0) for phase, offset in
    ((612, 6050), (612, 6100), (659, 7050), (659, 7100), (706, 7050), (706, 7100), (706, 7150), (753, 8050),
     (753, 8100), (753, 8150), (800, 9050), (800, 9100), (800, 9150), (847, 10050), (847, 10100))]
FLUSH_SWEEP_PHASES = (0, 235, 470, 705)


def flush_reset_sweep(pairs, step=500):
    """A regular sweep: the second reset falls 0 to 12 ns after the first one's release, at four port phases in
    turn, each placed within the sweep's tolerance."""
    cases = []
    for first, second, length in pairs:
        for number, offset in enumerate(range(0, 12001, step)):
            if first == second == "gen" and offset == 0:
                continue
            phase = FLUSH_SWEEP_PHASES[number % len(FLUSH_SWEEP_PHASES)]
            cases.append((first, second, length, offset, phase, SWEEP_TOLERANCE))
    return cases


def flush_reset_case(sc, first, second, length, offset, phase, tolerance, first_length=FLUSH_RESET_FIRST):
    later = (first_length + offset, first_length + offset + length)
    if first == "port":
        sc.overlap(later, (0, first_length), phase, tolerance)
    else:
        sc.overlap((0, first_length), later, phase, tolerance, second_gen=second == "gen")


def flush_resets(sc, cases, first_length=FLUSH_RESET_FIRST):
    """Idle resets, each falling during the flush of the one before. The bench judges every case before the next
    one starts, and a one-beat frame every 20 cases is taken in the first cycle that rx_ready allows."""
    sc.wait()
    sc.mac(MAC_READY)
    for number, case in enumerate(cases):
        flush_reset_case(sc, *case, first_length=first_length)
        if number % 20 == 19 or number == len(cases) - 1:
            one_beat_frame(sc)
    sc.wait()


def joint_reset(sc):
    """Both resets low together for 16 gen_clk cycles, as at power-up, which zeroes the pointers of both sides."""
    sc.wait()
    sc.overlap((500, 16500), (700, 16700))


def folded_resets(release):
    """Release 2.0's reset runs with every overlap case after them, for a bench that keeps to 12 runs. The
    generator reset run takes the kept-frame bounds, the review's cases, the late port resets and the sweep's
    orders in which gen_rst_n falls first, each with and without a suspend or resume packet in flight. The review's
    cases follow a joint reset, so that RS-1 finds the pointers at 1 as the review gives it. The port reset run
    takes the short port resets, the orders in which port_rst_n falls first and the resets during a flush. The
    short port resets come first, so that on release 2.0 the stale frames that they leave are the run's first
    failures, and the resets during a flush last."""
    gen = deep_gen_reset(release)
    kept_bounds(gen)
    joint_reset(gen)
    review_cases(gen)
    late_port_resets(gen)
    gen_first = [order for order in ORDERS if order.startswith("gen")]
    overlap_cases(gen, orders=gen_first)
    overlap_cases(gen, orders=gen_first, suspend=True)
    port = deep_port_reset(release)
    short_port_resets(port)
    port_first = [order for order in ORDERS if order.startswith("port")]
    overlap_cases(port, orders=port_first)
    overlap_cases(port, orders=port_first, suspend=True)
    flush_resets(port, FLUSH_RESET_HITS + flush_reset_sweep(
        [("port", "gen", 2000), ("port", "gen", 2050), ("gen", "gen", 2000), ("gen", "port", 1900)]))
    return [gen, port]


def erratum(release):
    """Erratum E-1's cases, then E-2's: the resets during a flush with every reset held for 8 gen_clk cycles, at
    the phases and offsets of release 2.0's failures and in the regular sweep."""
    sc = Scenario("erratum", release=release)
    erratum_cases(sc)
    held = 8 * GEN_PERIOD_PS
    cases = [(first, second, held, offset, phase, tolerance)
             for first, second, _, offset, phase, tolerance in FLUSH_RESET_HITS]
    cases += flush_reset_sweep([("port", "gen", held), ("gen", "gen", held), ("gen", "port", held)])
    flush_resets(sc, cases, first_length=held)
    return sc


OVERLAP_RUNS = {"gen_reset": lambda release: folded_resets(release)[0],
                "port_reset": lambda release: folded_resets(release)[1], "erratum": erratum}


# SPAN LENGTH RULES (RELEASE 2.2)
# Directed frames for the span lengths in correct mode: an insert or pad at the first byte of the 802.3 data and
# of the IPv6 payload, TCP over IPv6 with the IPv6 header's first byte deleted, and corrected lengths that an
# insert or pad carries past 0xFFFF. Each group has cases around it that the rule leaves as before.

def span_case(sc, streams, layers, size, trailer=0, **rule):
    stream = streams.next()
    sc.write_rule(stream, **rule)
    sc.frame(layers, size, stream, trailer=trailer)


def length_rules(release):
    sc = Scenario("length_rules", deletes_into_headers=True, release=release)
    streams = Streams()

    def case(layers, size, trailer=0, correct=True, **rule):
        span_case(sc, streams, layers, size, trailer, correct=correct, **rule)

    # INSERT AT THE FIRST BYTE OF A SPAN
    # The IPv6 payload starts at L4 and the 802.3 data at L3. The IPv4 total length and the UDP length start at
    # their own header, so an insert there leaves them as they are.
    insert = dict(realign=REALIGN_INSERT)
    case([Ethernet(), IPv6(), UDP()], 82, boundary=BOUNDARY_L4, count=4, **insert)
    case([Ethernet(length_field=True)], 34, boundary=BOUNDARY_L3, count=4, **insert)
    for count in (1, 6, 7, 64):
        case([Ethernet(), IPv6(), TCP()], 150, boundary=BOUNDARY_L4, count=count, **insert)
        case([Ethernet(), IPv6(), UDP()], 150, boundary=BOUNDARY_L4, count=count, **insert)
    case([Ethernet(), IPv6(), TCP()], 374, boundary=BOUNDARY_L4, count=6, **insert)
    case([Ethernet(vlans=[0x88A8, 0x8100]), IPv6(), TCP()], 300, boundary=BOUNDARY_L4, count=33, **insert)
    case([Ethernet(mpls=2), IPv6(), TCP()], 200, boundary=BOUNDARY_L4, count=5, **insert)
    case([Ethernet(mpls=4), IPv6(), UDP()], 200, boundary=BOUNDARY_L4, count=2, **insert)
    case([Ethernet(), IPv6(next_header=59)], 54, boundary=BOUNDARY_L4, count=8, **insert)
    case([Ethernet(length_field=True)], 14, boundary=BOUNDARY_L3, count=3, **insert)
    case([Ethernet(vlans=[0x8100], length_field=True)], 120, boundary=BOUNDARY_L3, count=9, **insert)
    case([Ethernet(length_field=True)], 200, trailer=40, boundary=BOUNDARY_L3, count=64, **insert)
    case([Ethernet(), IPv6(), TCP()], 150, boundary=BOUNDARY_L4, count=6, field=5, value=80, **insert)
    case([Ethernet(), IPv6(), TCP()], 150, boundary=BOUNDARY_L4, count=6, field=5, value=3, **insert)
    case([Ethernet(), IPv6(), TCP()], 150, boundary=BOUNDARY_L4, count=6, correct=False, **insert)
    case([Ethernet(), IPv4(), UDP()], 100, boundary=BOUNDARY_L3, count=4, **insert)
    case([Ethernet(), IPv4(), TCP()], 100, boundary=BOUNDARY_L3, count=7, **insert)
    case([Ethernet(), IPv6(), UDP()], 100, boundary=BOUNDARY_L3, count=4, **insert)
    case([Ethernet(), IPv4(), UDP()], 100, boundary=BOUNDARY_L4, count=4, **insert)

    # PAD FROM THE FIRST BYTE OF A SPAN
    pad = dict(realign=REALIGN_PAD)
    case([Ethernet(), IPv6(next_header=59)], 54, length=100, **pad)
    case([Ethernet(length_field=True)], 14, length=60, **pad)
    case([Ethernet(vlans=[0x8100], length_field=True)], 18, length=64, **pad)
    case([Ethernet(mpls=1), IPv6(next_header=59)], 58, length=130, **pad)
    case([Ethernet(), IPv6(next_header=59)], 54, length=9300, **pad)
    case([Ethernet(), IPv6(next_header=59)], 54, length=100, field=5, value=9, **pad)
    case([Ethernet(), IPv4(protocol=59)], 34, length=80, **pad)
    case([Ethernet(), IPv6(), UDP()], 62, length=90, **pad)

    # TCP OVER IPV6 WITH THE HEADER'S FIRST BYTE DELETED
    # The packet starts at the delete position, so its end and the TCP coverage sit count bytes later in the
    # received frame, with the payload length chosen or corrected, and with bytes after the packet.
    delete = dict(realign=REALIGN_DELETE, boundary=BOUNDARY_L3)
    for count in (1, 14, 27, 40):
        case([Ethernet(), IPv6(), TCP()], 374, field=5, value=40, count=count, **delete)
    for count in (1, 2, 13, 27, 39, 40, 41):
        case([Ethernet(), IPv6(), TCP()], 400, trailer=200, count=count, **delete)
    case([Ethernet(), IPv6(), TCP()], 300, count=9, **delete)
    case([Ethernet(vlans=[0x8100]), IPv6(), TCP()], 300, trailer=60, count=5, **delete)
    case([Ethernet(mpls=3), IPv6(), TCP()], 300, trailer=60, count=21, field=5, value=100, **delete)
    case([Ethernet(), IPv6(), UDP()], 300, trailer=60, count=3, **delete)
    case([Ethernet(), IPv4(), TCP()], 300, trailer=60, count=3, **delete)
    case([Ethernet(), IPv4(), TCP()], 300, trailer=60, count=3, field=3, value=100, **delete)

    # CORRECTED LENGTHS THAT AN INSERT WRAPS
    # The written length is taken modulo 2 to the 16, and the coverage with it: it ends before the insert, at it
    # or among its zeros.
    wrap = dict(realign=REALIGN_INSERT, boundary=BOUNDARY_L4_PAYLOAD)
    case([Ethernet(), IPv4(), UDP(length=0xFFFE)], 200, count=4, **wrap)
    case([Ethernet(), IPv4(), UDP(length=0xFFFF)], 200, count=64, **wrap)
    case([Ethernet(), IPv4(), UDP(length=0xFFC8)], 200, count=64, **wrap)
    case([Ethernet(), IPv4(), UDP(length=0xFFFA)], 200, count=7, **wrap)
    case([Ethernet(), IPv4(total_length=0xFFF8), TCP()], 200, count=20, **wrap)
    case([Ethernet(), IPv4(total_length=0xFFE0), TCP()], 200, count=64, **wrap)
    case([Ethernet(), IPv4(total_length=0xFFEF), TCP()], 200, count=33, **wrap)
    case([Ethernet(), IPv6(payload_length=0xFFF0), TCP()], 200, count=20, **wrap)
    case([Ethernet(), IPv6(payload_length=0xFFFF), TCP()], 200, count=63, **wrap)
    case([Ethernet(), IPv6(payload_length=0xFFF0), TCP()], 200, count=20, boundary=BOUNDARY_L4,
         realign=REALIGN_INSERT)
    case([Ethernet(), IPv6(payload_length=0xFFF0), UDP(length=0xFFF0)], 200, count=20, **wrap)
    case([Ethernet(), IPv4(), UDP(length=0xFFFE)], 200, count=4, field=3, value=300, **wrap)
    case([Ethernet(), IPv4(), UDP(length=0xFFF0)], 200, count=4, **wrap)

    # CORRECTED LENGTHS THAT A PAD WRAPS PAST THE RECEIVED FRAME
    # The wrapped end lies at or beyond the last received byte, so the coverage takes every received byte.
    case([Ethernet(), IPv4(), UDP(length=0xFFF0)], 100, length=400, **pad)
    case([Ethernet(), IPv4(total_length=0xFFF0), TCP()], 100, length=600, **pad)
    case([Ethernet(), IPv6(payload_length=0xFFE0), TCP()], 120, length=1000, **pad)
    return sc


def length_wrap_pad(release):
    """Corrected lengths that a pad carries past 0xFFFF, with the wrapped end inside the received frame."""
    sc = Scenario("length_wrap_pad", release=release)
    streams = Streams()
    pad = dict(correct=True, realign=REALIGN_PAD)
    span_case(sc, streams, [Ethernet(), IPv4(), UDP(length=0xFF40)], 542, length=1142, **pad)
    span_case(sc, streams, [Ethernet(), IPv4(), UDP(length=0xFF00)], 300, length=700, **pad)
    span_case(sc, streams, [Ethernet(), IPv4(total_length=0xFF00), TCP()], 300, length=700, **pad)
    span_case(sc, streams, [Ethernet(), IPv6(payload_length=0xFF00), TCP()], 300, length=700, **pad)
    span_case(sc, streams, [Ethernet(), IPv4(), UDP(length=0xFFF0)], 60, length=100, **pad)

    # The wrapped end at an odd byte of the first beat read again, at the frame's last byte, and inside the UDP
    # header, where the written length and checksum lie past it.
    span_case(sc, streams, [Ethernet(), IPv4(), UDP(length=0xFF00)], 300, length=657, **pad)
    span_case(sc, streams, [Ethernet(), IPv4(), UDP(length=0xFF00)], 300, length=821, **pad)
    span_case(sc, streams, [Ethernet(), IPv4(), UDP(length=0xFF00)], 300, length=559, **pad)
    span_case(sc, streams, [Ethernet(), IPv4(), UDP(length=0xFF00)], 300, length=556, **pad)
    span_case(sc, streams, [Ethernet(), IPv6(), UDP(length=0xFFC0)], 1000, length=1999, **pad)

    # TCP: the end before the TCP header, between the checksum's two bytes with the urgent pointer chosen after
    # it, and in a middle beat over IPv6.
    span_case(sc, streams, [Ethernet(), IPv4(total_length=0xFF00), TCP()], 300, length=566, **pad)
    span_case(sc, streams, [Ethernet(), IPv4(total_length=0xFF00), TCP()], 300, length=593, field=8, value=7,
              **pad)
    span_case(sc, streams, [Ethernet(), IPv6(payload_length=0xFF00), TCP()], 600, length=1135, **pad)

    # Both levels of a tunnel, the outer end before the inner headers and after them, and the inner level alone,
    # whose checksum change the outer UDP checksum follows.
    vxlan = dict(destination_port=fm.PORT_VXLAN)
    inner = [VXLAN(), Ethernet(), IPv4(source=bytes([192, 168, 0, 1]), destination=bytes([192, 168, 0, 2]))]
    span_case(sc, streams, [Ethernet(), IPv4(), UDP(length=0xFF00, **vxlan)] + inner + [UDP(length=0xFFD0)], 400,
              length=696, **pad)
    span_case(sc, streams, [Ethernet(), IPv4(), UDP(length=0xFF00, **vxlan)] + inner + [UDP(length=0xFF00)], 400,
              length=756, **pad)
    span_case(sc, streams, [Ethernet(), IPv4(), UDP(length=0xFF00, **vxlan), VXLAN(), Ethernet(),
                            IPv4(total_length=0xFF00, source=bytes([192, 168, 0, 1]),
                                 destination=bytes([192, 168, 0, 2])), TCP()], 400, length=806, **pad)
    span_case(sc, streams, [Ethernet(), IPv4(), UDP(**vxlan)] + inner + [UDP(length=0xFF00)], 400, length=756,
              **pad)
    return sc


def wrap_pad_latency(release):
    """First-beat latency of frames whose pad wraps a corrected UDP length to an end inside the received frame,
    each sent with no frame ahead and the MAC always ready."""
    sc = Scenario("wrap_pad_latency", release=release)
    pad = dict(correct=True, realign=REALIGN_PAD)
    sc.write_rule(3, length=1142, **pad)
    sc.write_rule(4, length=9158, **pad)

    # UDP header at byte 34. The received UDP length is chosen so that the pad carries it past 0xFFFF to the
    # wanted end: byte 442 (beat 6) and byte 60 (beat 0) of the 542-byte frame, and byte 60 of the jumbo. The
    # first frame is length_wrap_pad's first, seed included.
    udp_start = 34
    cases = ((3, 542, 1142, 442, 0x5B270001), (3, 542, 1142, 60, None), (4, 8942, 9158, 60, None))
    for stream, size, padded, end, seed in cases:
        udp_length = (end - udp_start - (padded - size)) % 0x10000
        sc.wait(idle=4)
        out = sc.frame([Ethernet(), IPv4(), UDP(length=udp_length)], size, stream, seed=seed, flags=FLAG_LATENCY)
        assert len(out) == padded and out[udp_start + 4:udp_start + 6] == (end - udp_start).to_bytes(2, "big")
    return sc


def wrap_pad_beats(release):
    """Pads that wrap a corrected length to an end in each beat that the ingress prefix store keeps."""
    sc = Scenario("wrap_pad_beats", release=release)
    streams = Streams()
    pad = dict(correct=True, realign=REALIGN_PAD)

    # The end lands in beat 3 to 72, at an offset that moves from beat to beat. A length wraps only when the pad is
    # longer than the span up to the end, so the frames are a little longer than the end and their pads a little
    # longer than the span, which keeps the padded length within 9,216 bytes. Every third frame is TCP over IPv4,
    # whose coverage ends by the total length from byte 14; the others are UDP, whose length counts from byte 34.
    for beat in range(3, 73):
        tcp = beat % 3 == 0
        span_start = 14 if tcp else 34
        extra_size = 1 + (beat * 13) % 40
        extra_pad = 1 + (beat * 7) % 40
        room = (fm.MAX_FRAME_BYTES + span_start - extra_size - extra_pad) // 2 - 64 * beat
        end = 64 * beat + min((beat * 37) % 64, room)
        size = end + extra_size
        padded = size + end - span_start + extra_pad
        length = (end - span_start - (padded - size)) % 0x10000
        if tcp:
            layers = [Ethernet(), IPv4(total_length=length), TCP()]
        else:
            layers = [Ethernet(), IPv4(), UDP(length=length)]
        assert padded <= fm.MAX_FRAME_BYTES and length + padded - size > 0xFFFF
        span_case(sc, streams, layers, size, length=padded, **pad)
    return sc


SPAN_RUNS = [length_rules, length_wrap_pad, wrap_pad_latency, wrap_pad_beats]


def describe(name, item, release="1.0"):
    if release == "2.2":
        scenario = next(run for run in SPAN_RUNS if run.__name__ == name)(release)
    elif release == "2.1":
        scenario = OVERLAP_RUNS[name](release)
    elif release == "2.0":
        scenario = DEEP_RUNS[name](release)
    else:
        run = next(run for run in RUNS if run.__name__ == name)
        scenario = run(release) if run is config else run()
    if item not in scenario.packets:
        print(f"item {item} of {name} is not a packet")
        return
    data, stream, beats, raw_rule, cut = scenario.packets[item]
    result = fm.parse(data, scenario.block.header_bytes)
    print(f"item {item}: {len(data)} bytes in {beats} beats, stream {stream}{', cut by a reset' if cut else ''}")
    print(f"headers {result.headers}, boundaries {result.boundaries}, fields {sorted(result.fields)}")
    print(f"rule {fm.Rule.decode(raw_rule) if raw_rule is not None else 'invalid'}")
    print(f"in  {data[:192].hex()}")
    if cut or (beats == 1 and fm.is_config(data)) or not 0 < len(data) <= fm.MAX_FRAME_BYTES:
        print("out none")
    else:
        out = fm.edit_frame(data, raw_rule, scenario.block.header_bytes)
        print(f"out {out[:192].hex()} ({len(out)} bytes)")


def report_scenario(scenario, out):
    scenario.write(out)
    print(f"{scenario.name}: {len(scenario.items)} items, {len(scenario.expected)} frames out, "
          f"{len(scenario.rx_beats) + len(scenario.expected_beats)} beats held, "
          f"{scenario.deletes_into_header} deletes into a header, "
          f"{scenario.selected} of {scenario.selected + scenario.passed_over} frames under an enabled rule "
          f"selected by it")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's stimulus and expected output.")
    parser.add_argument("--release", choices=RELEASES, default="1.0",
                        help="release 1.1 writes only the config run, with the suspend and resume cases, "
                             "release 2.0 only the runs that its frame entries extend or add, release 2.1 only "
                             "the reset runs that hold the overlapping resets and the erratum's run, and release "
                             "2.2 only the span length runs")
    parser.add_argument("--out", type=pathlib.Path, help="tb/vectors, eco/vectors for release 1.1, deep/vectors "
                                                          "for release 2.0, eco/deep/vectors for release 2.1, "
                                                          "lp/vectors for release 2.2")
    parser.add_argument("--describe", nargs=2, metavar=("RUN", "ITEM"), help="print one packet of a run and stop")
    args = parser.parse_args()
    if args.describe:
        describe(args.describe[0], int(args.describe[1]), args.release)
        return
    if args.out is None:
        args.out = pathlib.Path(OUT[args.release])
    args.out.mkdir(parents=True, exist_ok=True)
    if args.release == "1.0":
        runs = RUNS
    elif args.release == "1.1":
        runs = [functools.partial(config, args.release)]
    elif args.release == "2.1":
        runs = [functools.partial(folded_resets, args.release), functools.partial(erratum, args.release)]
    elif args.release == "2.2":
        runs = [functools.partial(run, args.release) for run in SPAN_RUNS]
    else:
        runs = [functools.partial(run, args.release) for run in DEEP_RUNS.values()]
    for run in runs:
        made = run()
        for scenario in made if isinstance(made, list) else [made]:
            report_scenario(scenario, args.out)


if __name__ == "__main__":
    main()
