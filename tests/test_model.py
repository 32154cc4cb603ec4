import importlib
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import fi_model  # noqa: E402
import frames  # noqa: E402
from fi_model import (BOUNDARY_L3, BOUNDARY_L4, BOUNDARY_L4_PAYLOAD, BOUNDARY_TUNNEL_PAYLOAD, FIELD_UDP_LENGTH,
                      FaultInjector, REALIGN_DELETE, REALIGN_INSERT, REALIGN_PAD, REALIGN_TRUNCATE, RESERVED_BITS,
                      config_packet, encode_rule, suspend_packet)  # noqa: E402


# HAND-CHECKED CASES
# Each case gives a frame, a rule and the bytes that a receiver must see, worked out by hand.

def ipv4_udp_1234():
    """Ethernet, IPv4 10.0.0.1 to 10.0.0.2, UDP 40000 to 9, payload 01 02 03 04."""
    return bytes.fromhex("020000000001" "020000000002" "0800"
                         "4500002012340000401154970a0000010a000002"
                         "9c400009000c4b84" "01020304")


def case_ipv4_header_checksum(model):
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    return model.checksum(header), 0xB861


def case_odd_delete(model):
    # Delete 1 byte at the L4 payload, correct mode: payload 02 03 04, UDP length 11, IPv4 total length 31.
    # UDP sum: pseudo 0x141f + header 0x9c54 + data 0x0603 = 0xb676, sent as 0x4989.
    # IPv4 sum 0xab67, sent as 0x5498.
    frame = ipv4_udp_1234()
    rule = encode_rule(correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=1)
    edited = model.edit_frame(frame, rule)
    expected = bytes.fromhex("020000000001" "020000000002" "0800"
                             "4500001f12340000401154980a0000010a000002"
                             "9c400009000b4989" "020304")
    return edited, expected


def case_odd_delete_stale(model):
    frame = ipv4_udp_1234()
    rule = encode_rule(correct=False, realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=1)
    return model.edit_frame(frame, rule), frame[:42] + bytes.fromhex("020304")


def case_udp_zero_sent_as_ffff(model):
    # Pseudo-header and header sum to 0xb071, so payload 4f 8e brings the sum to exactly 0xffff. The computed
    # checksum is then 0x0000 and goes out as 0xffff. The received checksum is wrong but not zero.
    frame = bytes.fromhex("020000000001" "020000000002" "0800"
                          "4500001e12340000401100000a0000010a000002"
                          "9c400009000a1234" "0000")
    pseudo_and_header = 0x0A00 + 0x0001 + 0x0A00 + 0x0002 + 0x0011 + 0x000A + 0x9C40 + 0x0009 + 0x000A
    word = 0xFFFF - (pseudo_and_header % 0xFFFF)
    frame = frame[:42] + word.to_bytes(2, "big")
    rule = encode_rule(correct=True, field=FIELD_UDP_LENGTH, add=True, value=0)
    edited = model.edit_frame(frame, rule)
    return edited[40:42], b"\xff\xff"


def case_ipv6_zero_udp_checksum(model):
    # IPv6, UDP checksum 0 (none computed); insert 20 bytes at the tunnel payload in correct mode.
    frame = frames.build(frames.geneve_ipv6(zero_checksum=True), 200, seed=7)
    rule = encode_rule(correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_TUNNEL_PAYLOAD, count=20)
    edited = model.edit_frame(frame, rule)
    return (edited[54 + 6:54 + 8], edited[54 + 4:54 + 6], edited[18:20]), \
        (b"\x00\x00", (200 - 54 + 20).to_bytes(2, "big"), (200 - 54 + 20).to_bytes(2, "big"))


def case_ipv6_insert_at_span_start(model):
    # An insert exactly at S of the IPv6 payload length (the L4 start) is inside the payload, which counts from
    # the byte after the header. The UDP length counts from the UDP header's first byte, so it keeps 66.
    frame = frames.build([frames.Ethernet(), frames.IPv6(), frames.UDP()], 120, seed=3)
    rule = encode_rule(correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L4, count=8)
    edited = model.edit_frame(frame, rule)
    return (edited[18:20], edited[62 + 4:62 + 6]), ((120 - 54 + 8).to_bytes(2, "big"), (120 - 54).to_bytes(2, "big"))


def case_8023_insert_at_span_start(model):
    # 34-byte 802.3 frame, length 20; 4 bytes inserted at L3, the first data byte, make it 24.
    frame = frames.build([frames.Ethernet(length_field=True)], 34, seed=5)
    rule = encode_rule(correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L3, count=4)
    return model.edit_frame(frame, rule), frame[:12] + bytes.fromhex("0018") + bytes(4) + frame[14:]


def case_ipv4_insert_at_span_start(model):
    # The IPv4 total length counts from the header's first byte, so an insert at L3 leaves every field as it was.
    frame = ipv4_udp_1234()
    rule = encode_rule(correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L3, count=2)
    return model.edit_frame(frame, rule), frame[:14] + bytes(2) + frame[14:]


def case_ipv6_pad_at_span_start(model):
    # A 54-byte IPv6 frame that ends with its header (payload length 0) padded to 100: payload length 46.
    frame = frames.build([frames.Ethernet(), frames.IPv6(next_header=59)], 54, seed=6)
    rule = encode_rule(correct=True, realign=REALIGN_PAD, length=100)
    return model.edit_frame(frame, rule), frame[:18] + bytes.fromhex("002e") + frame[20:] + bytes(46)


def case_8023_pad_at_span_start(model):
    # A 14-byte 802.3 frame (length 0) padded to 60: length 46.
    frame = frames.build([frames.Ethernet(length_field=True)], 14, seed=6)
    rule = encode_rule(correct=True, realign=REALIGN_PAD, length=60)
    return model.edit_frame(frame, rule), frame[:12] + bytes.fromhex("002e") + bytes(46)


def case_tcp6_insert_at_span_start(model):
    # IPv6/TCP, 6 bytes inserted at L4: the payload length grows by 6 and the packet end moves with the TCP
    # header, so the TCP checksum covers the same segment with the same length and keeps its received value.
    frame = frames.build([frames.Ethernet(), frames.IPv6(), frames.TCP()], 150, seed=8)
    rule = encode_rule(correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L4, count=6)
    expected = frame[:18] + (150 - 54 + 6).to_bytes(2, "big") + frame[20:54] + bytes(6) + frame[54:]
    return model.edit_frame(frame, rule), expected


def case_last_beat_without_byte(model):
    # 64 bytes in two beats whose second has keep bit 0 low are dropped, also when they carry 0x88B5.
    block = model.FaultInjector()
    frame = ipv4_udp_1234() + bytes(18)
    packet = model.config_packet(0x01, 4, model.encode_rule(field=FIELD_UDP_LENGTH, value=7), length=64)
    seen = (block.receive(frame, 0, beats=2), block.receive(packet, 0, beats=2), block.rules[4],
            block.receive(frame, 0, beats=1), block.receive(b"", 0, beats=1))
    return seen, (None, None, None, frame, None)


def case_delete_takes_ipv4_first_byte(model):
    # Delete 1 byte at L3 in correct mode. The IPv4 total length is corrected to 31 and moves up one byte, the
    # IPv4 checksum is left as received (0x5497), and the UDP checksum is computed with the addresses as
    # received: pseudo 0x1420 + header 0x9c55 + data 0x0406 = 0xb47b, sent as 0x4b84.
    frame = ipv4_udp_1234()
    rule = encode_rule(correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L3, count=1)
    expected = bytes.fromhex("020000000001" "020000000002" "0800"
                             "00001f12340000401154970a0000010a000002"
                             "9c400009000c4b84" "01020304")
    return model.edit_frame(frame, rule), expected


def case_pseudo_addresses_removed(model):
    # IPv4 with 20 option bytes, delete 20 at L3 in correct mode: the addresses and the total length go, the
    # options stay, and the UDP checksum (received wrong as 0x1111) is computed with the addresses as received,
    # which gives 0x4b84 as above.
    options = bytes(range(1, 21))
    frame = bytes.fromhex("020000000001" "020000000002" "0800" "4a00003412340000401100000a0000010a000002") \
        + options + bytes.fromhex("9c400009000c1111" "01020304")
    rule = encode_rule(correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L3, count=20)
    expected = bytes.fromhex("020000000001" "020000000002" "0800") + options \
        + bytes.fromhex("9c400009000c4b84" "01020304")
    return model.edit_frame(frame, rule), expected


# INTERNET CHECKSUM FOR THE CASES BELOW
# Written apart from the model's arithmetic, so that the expected bytes do not rest on it.

def reference_checksum(data, pseudo):
    words = bytes(pseudo) + bytes(data) + bytes(len(data) % 2)
    total = sum(int.from_bytes(words[i:i + 2], "big") for i in range(0, len(words), 2))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total & 0xFFFF).to_bytes(2, "big")


def tcp6_pseudo(frame, length):
    return frame[22:54] + length.to_bytes(4, "big") + bytes([0, 0, 0, 6])


def udp4_pseudo(frame, length):
    return frame[26:34] + bytes([0, 17]) + length.to_bytes(2, "big")


def case_tcp6_delete_ip_first_byte(model):
    # IPv6/TCP of 374 bytes, payload length set to 40, 1 byte deleted at L3. The packet starts at the delete
    # position (byte 14) and ends at 14 + 40 + 40 = 94, so the TCP checksum covers edited bytes 53 to 93, which
    # are received bytes 54 to 94, with 41 in the pseudo-header.
    frame = frames.build([frames.Ethernet(), frames.IPv6(), frames.TCP(urgent=0x55)], 374, seed=9)
    rule = encode_rule(correct=True, field=5, value=40, realign=REALIGN_DELETE, boundary=BOUNDARY_L3, count=1)
    expected = bytearray(frame)
    expected[18:20] = (40).to_bytes(2, "big")
    expected[70:72] = bytes(2)
    expected[70:72] = reference_checksum(expected[54:95], tcp6_pseudo(frame, 41))
    del expected[14]
    return model.edit_frame(frame, rule), bytes(expected)


def case_tcp6_delete_ip_header_bytes(model):
    # IPv6/TCP with 200 bytes after the packet, 14 bytes deleted at L3, payload length corrected (unchanged). The
    # packet runs from byte 14 for 40 + 96 bytes, so the TCP coverage takes the first 14 bytes after the received
    # packet, with 110 in the pseudo-header.
    frame = frames.build([frames.Ethernet(), frames.IPv6(), frames.TCP()], 350, seed=10, trailer=200)
    rule = encode_rule(correct=True, realign=REALIGN_DELETE, boundary=BOUNDARY_L3, count=14)
    expected = bytearray(frame)
    expected[70:72] = bytes(2)
    expected[70:72] = reference_checksum(expected[54:164], tcp6_pseudo(frame, 110))
    del expected[14:28]
    return model.edit_frame(frame, rule), bytes(expected)


def case_udp_length_wraps_under_pad(model):
    # IPv4/UDP of 542 bytes whose UDP length reads 0xFF40, padded to 1,142: the UDP length becomes
    # 0xFF40 + 600 - 0x10000 = 408, and the UDP checksum covers 408 bytes with 408 in the pseudo-header. The IPv4
    # total length grows from 528 to 1,128.
    frame = frames.build([frames.Ethernet(), frames.IPv4(), frames.UDP(length=0xFF40)], 542, seed=11)
    rule = encode_rule(correct=True, realign=REALIGN_PAD, length=1142)
    expected = bytearray(frame) + bytes(600)
    expected[16:18] = (1128).to_bytes(2, "big")
    expected[24:26] = bytes(2)
    expected[24:26] = reference_checksum(expected[14:34], b"")
    expected[38:40] = (408).to_bytes(2, "big")
    expected[40:42] = bytes(2)
    expected[40:42] = reference_checksum(expected[34:442], udp4_pseudo(frame, 408))
    return model.edit_frame(frame, rule), bytes(expected)


def case_tcp6_length_wraps_under_insert(model):
    # IPv6/TCP whose payload length reads 0xFFF0, 20 bytes inserted at the L4 payload: the payload length becomes
    # 4, so the packet ends 4 bytes into the TCP header, which the checksum covers with 4 in the pseudo-header.
    frame = frames.build([frames.Ethernet(), frames.IPv6(payload_length=0xFFF0), frames.TCP()], 200, seed=12)
    rule = encode_rule(correct=True, realign=REALIGN_INSERT, boundary=BOUNDARY_L4_PAYLOAD, count=20)
    expected = bytearray(frame)
    expected[18:20] = (4).to_bytes(2, "big")
    expected[70:72] = bytes(2)
    expected[70:72] = reference_checksum(expected[54:58], tcp6_pseudo(frame, 4))
    expected[74:74] = bytes(20)
    return model.edit_frame(frame, rule), bytes(expected)


HAND_CHECKED = [case_ipv4_header_checksum, case_odd_delete, case_odd_delete_stale, case_udp_zero_sent_as_ffff,
                case_ipv6_zero_udp_checksum, case_ipv6_insert_at_span_start, case_8023_insert_at_span_start,
                case_ipv4_insert_at_span_start, case_ipv6_pad_at_span_start, case_8023_pad_at_span_start,
                case_tcp6_insert_at_span_start, case_last_beat_without_byte, case_delete_takes_ipv4_first_byte,
                case_pseudo_addresses_removed, case_tcp6_delete_ip_first_byte, case_tcp6_delete_ip_header_bytes,
                case_udp_length_wraps_under_pad, case_tcp6_length_wraps_under_insert]


def failures(model):
    result = []
    for case in HAND_CHECKED:
        seen, expected = case(model)
        if seen != expected:
            result.append(case.__name__)
    return result


def test_hand_checked_cases():
    assert failures(fi_model) == []


def sum_without_carry(data, total=0):
    for i in range(0, len(data) - 1, 2):
        total += (data[i] << 8) | data[i + 1]
    if len(data) % 2:
        total += data[-1] << 8
    return total & 0xFFFF


def sum_with_odd_tail_low(data, total=0):
    for i in range(0, len(data) - 1, 2):
        total += (data[i] << 8) | data[i + 1]
    if len(data) % 2:
        total += data[-1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


@pytest.mark.parametrize("wrong_sum, caught", [
    (sum_without_carry, "case_ipv4_header_checksum"),
    (sum_with_odd_tail_low, "case_odd_delete"),
])
def test_checker_fails_on_a_wrong_model(monkeypatch, wrong_sum, caught):
    wrong = importlib.reload(fi_model)
    monkeypatch.setattr(wrong, "ones_sum", wrong_sum)
    found = failures(wrong)
    monkeypatch.undo()
    importlib.reload(fi_model)
    assert caught in found


def span_start_rule(inside):
    """span_change with an insert or pad at S inside every span (inside=True) or none (the rule before the
    802.3 and IPv6 payload spans took them)."""
    original = fi_model._Realignment.span_change

    def span_change(self, start, length, frame_length, after_header=False):
        return original(self, start, length, frame_length, inside)
    return span_change


@pytest.mark.parametrize("inside, caught", [
    (True, ["case_ipv6_insert_at_span_start", "case_ipv4_insert_at_span_start"]),
    (False, ["case_ipv6_insert_at_span_start", "case_8023_insert_at_span_start", "case_ipv6_pad_at_span_start",
             "case_8023_pad_at_span_start", "case_tcp6_insert_at_span_start"]),
])
def test_checker_fails_on_a_wrong_span_rule(monkeypatch, inside, caught):
    wrong = importlib.reload(fi_model)
    monkeypatch.setattr(wrong._Realignment, "span_change", span_start_rule(inside))
    found = failures(wrong)
    monkeypatch.undo()
    importlib.reload(fi_model)
    assert found == caught


def test_checker_fails_on_an_ipv6_end_from_the_payload(monkeypatch):
    # With the IPv6 header's first byte deleted, the packet's end taken from its payload's received start, moved,
    # as if the packet had not started at the delete position.
    wrong = importlib.reload(fi_model)
    original = wrong._ip_end

    def end_from_payload(work, realignment, ip):
        if ip.version == 6 and realignment.deletes(ip.start):
            return realignment.map(ip.start + 40) + wrong.be16(work, ip.start + 4)
        return original(work, realignment, ip)

    monkeypatch.setattr(wrong, "_ip_end", end_from_payload)
    found = failures(wrong)
    monkeypatch.undo()
    importlib.reload(fi_model)
    assert found == ["case_tcp6_delete_ip_first_byte", "case_tcp6_delete_ip_header_bytes"]


def test_checker_fails_on_an_unwrapped_coverage(monkeypatch):
    # The UDP or TCP coverage runs to the corrected length before it is taken modulo 2 to the 16, while the
    # written length and the pseudo-header wrap: the checksum takes the 2^16 bytes past the wrapped end as well.
    wrong = importlib.reload(fi_model)
    original = wrong._compute_checksum

    def unwrapped_coverage(frame, work, edited, realignment, item):
        value = original(frame, work, edited, realignment, item)
        if item.kind == "ipv4":
            return value
        ip = item.ip
        if item.kind == "udp":
            offset, start, after_header = item.start + 4, item.start, False
        elif ip.version == 4:
            offset, start, after_header = ip.start + 2, ip.start, False
        else:
            offset, start, after_header = ip.start + 4, ip.start + 40, True
        received = wrong.be16(frame, offset)
        corrected = received + realignment.span_change(start, received, len(frame), after_header)
        if corrected <= 0xFFFF or corrected & 0xFFFF != wrong.be16(work, offset):
            return value
        if item.kind == "udp":
            end = realignment.map(item.start) + wrong.be16(work, offset)
        else:
            end = wrong._ip_end(work, realignment, ip)
        return wrong.checksum(wrong._window(edited, end, 0x10000), ~value & 0xFFFF)

    monkeypatch.setattr(wrong, "_compute_checksum", unwrapped_coverage)
    found = failures(wrong)
    monkeypatch.undo()
    importlib.reload(fi_model)
    assert found == ["case_udp_length_wraps_under_pad", "case_tcp6_length_wraps_under_insert"]


def test_checker_fails_on_a_kept_empty_last_beat(monkeypatch):
    wrong = importlib.reload(fi_model)

    def receive_by_length(self, packet, stream, beats=None):
        if beats == 1 and wrong.is_config(packet):
            self.config(packet)
            return None
        if not 0 < len(packet) <= wrong.MAX_FRAME_BYTES:
            return None
        return wrong.edit_frame(packet, self.rules[stream], self.header_bytes)

    monkeypatch.setattr(wrong.FaultInjector, "receive", receive_by_length)
    found = failures(wrong)
    monkeypatch.undo()
    importlib.reload(fi_model)
    assert found == ["case_last_beat_without_byte"]


def test_checker_fails_on_a_recomputed_deleted_header(monkeypatch):
    wrong = importlib.reload(fi_model)
    monkeypatch.setattr(wrong._Realignment, "deletes", lambda self, offset: False)
    found = failures(wrong)
    monkeypatch.undo()
    importlib.reload(fi_model)
    assert "case_delete_takes_ipv4_first_byte" in found


def test_checker_fails_on_moved_pseudo_addresses(monkeypatch):
    wrong = importlib.reload(fi_model)
    original = wrong._compute_checksum

    def addresses_at_moved_place(frame, work, edited, realignment, item):
        moved = bytearray(frame)
        if item.ip is not None:
            first, size = (12, 8) if item.ip.version == 4 else (8, 32)
            place = realignment.map(item.ip.start) + first
            found = bytes(edited[place:place + size]).ljust(size, b"\0")
            moved[item.ip.start + first:item.ip.start + first + size] = found
        return original(bytes(moved), work, edited, realignment, item)

    monkeypatch.setattr(wrong, "_compute_checksum", addresses_at_moved_place)
    found = failures(wrong)
    monkeypatch.undo()
    importlib.reload(fi_model)
    assert found == ["case_delete_takes_ipv4_first_byte", "case_pseudo_addresses_removed",
                     "case_tcp6_delete_ip_first_byte", "case_tcp6_delete_ip_header_bytes"]


# BUILDERS

@pytest.mark.parametrize("stack", [
    frames.udp_ipv4(), frames.tcp_ipv4(options=bytes(12), ip_options=bytes(8)), frames.vxlan_ipv4(),
    frames.vxlan_ipv4(inner_tcp=True), frames.geneve_ipv6(options=bytes(8)),
    [frames.Ethernet(vlans=[0x88A8, 0x8100], mpls=2), frames.IPv6(), frames.TCP()],
])
def test_builder_checksums_are_valid(stack):
    frame = frames.build(stack, 300, seed=11)
    assert fi_model.edit_frame(frame, encode_rule(correct=True)) == frame
    result = fi_model.parse(frame)
    for item in result.checksums:
        if item.kind == "ipv4":
            assert fi_model.ones_sum(frame[item.start:item.start + item.header_bytes]) == 0xFFFF


def test_builder_tunes_udp_checksum_to_ffff():
    frame = frames.build(frames.udp_ipv4(), 100, seed=4, tune=60)
    assert frame[40:42] == b"\xff\xff"
    pseudo = frame[26:34] + bytes([0, 17]) + frame[38:40]
    assert fi_model.ones_sum(frame[34:], fi_model.ones_sum(pseudo)) == 0xFFFF


# BLOCK

def test_configuration_packets():
    block = FaultInjector()
    frame = ipv4_udp_1234()
    rule = encode_rule(realign=REALIGN_DELETE, boundary=BOUNDARY_L4_PAYLOAD, count=2)
    assert block.receive(config_packet(0x01, 9, rule), stream=0) is None
    assert block.receive(frame, stream=9) == frame[:42] + frame[44:]
    assert block.receive(config_packet(0x01, 9, rule, length=39), stream=0) is None
    assert block.receive(config_packet(0x03, 9, rule), stream=0) is None
    assert block.receive(frame, stream=9) == frame[:42] + frame[44:]
    two_beats = config_packet(0x02, 9, length=100)
    assert block.receive(two_beats, stream=1) == two_beats
    assert block.receive(config_packet(0x02, 9, length=15), stream=0) is None
    assert block.rules[9] is not None
    assert block.receive(config_packet(0x02, 9), stream=0) is None
    assert block.receive(frame, stream=9) == frame
    assert block.receive(bytes(9217), stream=0) is None
    assert block.receive(b"", stream=0, beats=1) is None


# SUSPEND AND RESUME
# Each case is a sequence of packets on a fresh block, with None for a frame of stream 9, and the edits that
# those frames must show in turn. The rule of stream 9 truncates the 46-byte frame to 20 bytes.

TRUNCATE_20 = encode_rule(realign=REALIGN_TRUNCATE, length=20)
GENERATOR_RESET = "generator reset"


def suspend_cases():
    write = config_packet(0x01, 9, TRUNCATE_20)
    on, off = suspend_packet(1), suspend_packet(0)
    cases = [
        ("suspend", [write, None, on, None], [True, False]),
        ("resume", [write, on, None, off, None], [False, True]),
        ("suspend twice, resume once", [write, on, on, off, None], [True]),
        ("resume while running", [write, off, None], [True]),
        ("17 bytes", [write, suspend_packet(1, length=17), None], [False]),
        ("64 bytes", [write, on, suspend_packet(0, length=64), None], [True]),
        ("16 bytes", [write, suspend_packet(1, length=16), None], [True]),
        ("index not read", [write, suspend_packet(1, index=9), None, suspend_packet(0, index=9, length=64), None],
         [False, True]),
        ("written while suspended", [on, write, None, off, None], [False, True]),
        ("cleared while suspended", [write, on, config_packet(0x02, 9), None, off, None], [False, False]),
        ("rewritten while suspended", [write, on, config_packet(0x01, 9, encode_rule(enable=False)), off, None],
         [False]),
        ("generator reset resumes", [write, on, GENERATOR_RESET, write, None], [True]),
        ("generator reset clears the rules", [write, on, GENERATOR_RESET, off, None], [False]),
    ]
    for bit in range(1, 8):
        cases.append((f"byte 16 bit {bit} with bit 0 set", [write, suspend_packet(1, byte16=1 << bit | 1), None],
                      [True]))
        cases.append((f"byte 16 bit {bit} with bit 0 clear", [write, on, suspend_packet(0, byte16=1 << bit), None],
                      [False]))
    return cases


def suspend_failures(release="1.1"):
    frame = ipv4_udp_1234()
    found = []
    for name, packets, edited in suspend_cases():
        block = FaultInjector(release=release)
        seen = []
        try:
            for packet in packets:
                if packet is None:
                    seen.append(block.receive(frame, stream=9) != frame)
                elif packet == GENERATOR_RESET:
                    block.generator_reset()
                else:
                    assert block.receive(packet, stream=0) is None
        except (AssertionError, IndexError):
            seen = None
        if seen != edited:
            found.append(name)
    return found


def test_suspend_and_resume():
    assert suspend_failures("1.1") == []


def test_release_1_0_has_no_opcode_3():
    # Every opcode 0x03 packet is malformed, so only the cases whose edits match a block without the opcode pass.
    block = FaultInjector(release="1.0")
    frame = ipv4_udp_1234()
    block.receive(config_packet(0x01, 9, TRUNCATE_20), stream=0)
    for packet in (suspend_packet(1), suspend_packet(1, length=17), suspend_packet(1, length=64),
                   suspend_packet(1, index=9), suspend_packet(0, byte16=0xFF), config_packet(0x03, 9, TRUNCATE_20)):
        assert not block.config(packet)
        assert block.receive(frame, stream=9) == frame[:20]
    assert not block.suspended
    assert FaultInjector().release == "1.0"
    assert suspend_failures("1.0") == ["suspend", "resume", "17 bytes", "index not read",
                                       "written while suspended"] + \
        [f"byte 16 bit {bit} with bit 0 clear" for bit in range(1, 8)]


def test_unknown_release():
    with pytest.raises(ValueError):
        FaultInjector(release="1.2")


def test_port_reset_keeps_suspend():
    import gen_vectors
    sc = gen_vectors.Scenario("suspend_resets", release="1.1")
    sc.write_rule(9, realign=REALIGN_TRUNCATE, length=20)
    sc.packet(suspend_packet(1))
    sc.reset(gen_vectors.PORT_RESET)
    assert sc.block.suspended
    assert sc.packet(ipv4_udp_1234(), stream=9) == ipv4_udp_1234()
    sc.reset(gen_vectors.GEN_RESET)
    assert not sc.block.suspended


def test_drain_burst_loss_shows():
    # A resume that a later suspend of the same burst undoes can be lost without a trace, and a clear cannot.
    import gen_vectors
    block = FaultInjector(release="1.1")
    block.rules[40] = block.rules[41] = encode_rule(realign=REALIGN_TRUNCATE, length=20)
    later = [(ipv4_udp_1234(), 40), (ipv4_udp_1234(), 41), (suspend_packet(0), 0), (ipv4_udp_1234(), 40),
             (ipv4_udp_1234(), 41)]
    clear = config_packet(0x02, 40)
    assert gen_vectors.unseen_losses(block, [clear, suspend_packet(1)], later) == []
    block.suspended = True
    assert gen_vectors.unseen_losses(block, [suspend_packet(0), clear, suspend_packet(1)], later) == [0]
    assert block.suspended and block.rules[40] is not None


def wrong_config(reserved=True, shortest=17, index=False, counter=False):
    """Release 1.1 configuration with one rule of opcode 0x03 broken."""
    original = FaultInjector.config

    def config(self, packet):
        if len(packet) > 14 and packet[14] == 0x03:
            if len(packet) < shortest or (reserved and packet[16] & 0xFE):
                return False
            if index:
                self.rules[packet[15]] = None
            if counter:
                self.depth = max(0, getattr(self, "depth", 0) + (1 if packet[16] & 1 else -1))
                self.suspended = self.depth > 0
            else:
                self.suspended = bool(packet[16] & 1)
            return True
        return original(self, packet)
    return config


def wrong_generator_reset(self):
    self.rules = [None] * fi_model.RULES


@pytest.mark.parametrize("name, replacement, caught", [
    ("config", wrong_config(reserved=False), "byte 16 bit 5 with bit 0 set"),
    ("config", wrong_config(reserved=False), "byte 16 bit 7 with bit 0 clear"),
    ("config", wrong_config(shortest=16), "16 bytes"),
    ("config", wrong_config(index=True), "index not read"),
    ("config", wrong_config(counter=True), "suspend twice, resume once"),
    ("generator_reset", wrong_generator_reset, "generator reset resumes"),
])
def test_checker_fails_on_a_wrong_suspend(monkeypatch, name, replacement, caught):
    monkeypatch.setattr(FaultInjector, name, replacement)
    found = suspend_failures()
    monkeypatch.undo()
    assert caught in found


def test_release_1_1_config_extends_release_1_0():
    # The 1.1 run is the 1.0 run with opcode 0x03 among the malformed packets moved to 0x04, then more items.
    import gen_vectors
    old, new = gen_vectors.config("1.0"), gen_vectors.config("1.1")
    assert new.items[:len(old.items)] == old.items and len(new.items) > len(old.items)
    changed = [i for i, (a, b) in enumerate(zip(old.rx_beats, new.rx_beats)) if a != b]
    assert len(changed) == 1
    assert old.rx_beats[changed[0]] >> 112 & 0xFF == 0x03 and new.rx_beats[changed[0]] >> 112 & 0xFF == 0x04
    assert old.expected == new.expected[:len(old.expected)]


# FRAME SELECTION
# The edit is a truncation to one byte (a pad for a one-byte frame), which shows on any frame.

def udp_frame(length, seed=21):
    return frames.build(frames.udp_ipv4(), max(length, 300), seed=seed)[:length]


def visible(length):
    return dict(realign=REALIGN_TRUNCATE, length=1) if length > 1 else dict(realign=REALIGN_PAD, length=2)


def match_at(source, offset, flip=0):
    """Match word from the bytes of source at offset to offset + 3, 0 past its end, with flip applied."""
    word = 0
    for k in range(4):
        position = (offset + k) & 0xFFFF
        word = word << 8 | (source[position] if position < len(source) else 0)
    return word ^ flip


WINDOW_CASES = [
    # min_length, max_length, L, applied
    (100, 200, 99, False), (100, 200, 100, True), (100, 200, 200, True), (100, 200, 201, False),
    (64, 64, 63, False), (64, 64, 64, True), (64, 64, 65, False),
    (100, 0, 99, False), (100, 0, 100, True), (100, 0, 9216, True), (9216, 0, 9216, True),
    (0, 0, 1, True), (1, 0, 1, True), (2, 0, 1, False), (0, 1, 1, True), (0, 1, 2, False),
    (0, 0xFFFF, 9216, True), (0xFFFF, 0, 9216, False), (0xFFFF, 0xFFFF, 9216, False),
    (201, 200, 200, False), (201, 200, 201, False),
]

MATCH_CASES = [
    # name, L, offset, mask, flip, header bytes, applied
    ("first byte", 200, 0, 0xFFFFFFFF, 0, 96, True),
    ("first byte differs", 200, 0, 0xFFFFFFFF, 0x01000000, 96, False),
    ("last window bytes", 200, 92, 0xFFFFFFFF, 0, 96, True),
    ("last window byte differs", 200, 92, 0xFFFFFFFF, 0x00000080, 96, False),
    ("byte 96 masked", 200, 93, 0xFFFFFFFF, 0, 96, False),
    ("byte 96 unmasked", 200, 93, 0xFFFFFF00, 0x000000FF, 96, True),
    ("byte 96 in a wider window", 200, 93, 0xFFFFFFFF, 0, 128, True),
    ("byte 95 alone", 200, 95, 0xFF000000, 0x00FFFFFF, 96, True),
    ("byte 97 masked", 200, 95, 0xFF00FF00, 0, 96, False),
    ("beyond the window unmasked", 200, 96, 0, 0xFFFFFFFF, 96, True),
    ("beyond the window, one bit", 200, 96, 0x00000001, 0, 96, False),
    ("window end at frame end", 96, 92, 0xFFFFFFFF, 0, 96, True),
    ("byte past the frame end", 95, 92, 0xFFFFFFFF, 0, 96, False),
    ("bytes before the frame end", 95, 92, 0xFFFFFF00, 0, 96, True),
    ("short frame, last two bytes", 50, 48, 0xFFFF0000, 0, 96, True),
    ("short frame, byte past its end", 50, 48, 0xFFFFFF00, 0, 96, False),
    ("short frame, only past its end", 50, 48, 0x0000FF00, 0, 96, False),
    ("across the beat, one beat", 64, 62, 0xFFFF0000, 0, 96, True),
    ("across the beat, byte 64 past the end", 64, 62, 0xFFFFFF00, 0, 96, False),
    ("across the beat, byte 64 present", 65, 62, 0xFFFFFF00, 0, 96, True),
    ("across the beat, byte 64 differs", 200, 62, 0xFFFFFFFF, 0x00000200, 96, False),
    ("single bit, others differ", 200, 30, 0x00100000, 0xFFEFFFFF, 96, True),
    ("single bit differs", 200, 30, 0x00100000, 0x00100000, 96, False),
    ("single bit of byte 3", 200, 33, 0x00000080, 0x0000007F, 96, True),
    ("offset does not wrap", 200, 0xFFFE, 0x0000FFFF, 0, 96, False),
    ("last offset unmasked", 200, 0xFFFF, 0, 0, 96, True),
    ("window of 64", 200, 62, 0xFFFF0000, 0, 64, True),
    ("byte 64 past a window of 64", 200, 62, 0xFFFFFF00, 0, 64, False),
]

SHORT_FRAME_CASES = [
    # name, L, offset, mask, applied; the match is 0 wherever the frame has no byte
    ("1-byte frame, byte 98 masked", 1, 96, 0x0000FF00, False),
    ("1-byte frame, byte 2 masked", 1, 0, 0x0000FF00, False),
    ("1-byte frame, byte 3 masked", 1, 0, 0x000000FF, False),
    ("2-byte frame, byte 3 masked", 2, 0, 0x000000FF, False),
    ("2-byte frame, byte 96 masked", 2, 93, 0x000000FF, False),
    ("3-byte frame, byte 3 masked", 3, 0, 0x000000FF, False),
    ("1-byte frame, its own byte", 1, 0, 0xFF000000, True),
    ("3-byte frame, its bytes", 3, 0, 0xFFFFFF00, True),
]


def selection_cases():
    """(name, frame, rule bytes, header bytes, applied) for the window and match limits."""
    cases = []
    for minimum, maximum, length, applied in WINDOW_CASES:
        frame = udp_frame(length)
        rule = encode_rule(min_length=minimum, max_length=maximum, **visible(length))
        cases.append((f"window {minimum} to {maximum}, L {length}", frame, rule, 96, applied))
    source = udp_frame(300)
    for name, length, offset, mask, flip, header_bytes, applied in MATCH_CASES:
        rule = encode_rule(offset=offset, match=match_at(source, offset, flip), mask=mask, **visible(length))
        cases.append((name, source[:length], rule, header_bytes, applied))
    for name, length, offset, mask, applied in SHORT_FRAME_CASES:
        rule = encode_rule(offset=offset, match=match_at(source[:length], offset), mask=mask, **visible(length))
        cases.append((name, source[:length], rule, 96, applied))
    for index, bits in enumerate(RESERVED_BITS):
        for bit in range(8):
            if bits >> bit & 1:
                rule = encode_rule(reserved_bits=1 << (8 * (7 - index) + bit), **visible(200))
                cases.append((f"reserved byte {index} bit {bit}", source[:200], rule, 96, False))
    return cases


def selection_failures(model):
    return [name for name, frame, rule, header_bytes, applied in selection_cases()
            if (model.edit_frame(frame, rule, header_bytes) != frame) != applied]


def test_selection_limits():
    assert selection_failures(fi_model) == []


def test_rule_layout():
    raw = encode_rule(enable=False, boundary=0, min_length=0x0102, max_length=0x0304, offset=0x0506,
                      match=0x0708090A, mask=0x0B0C0D0E)
    assert raw == bytes(10) + bytes(range(1, 15))
    rule = fi_model.Rule.decode(raw)
    assert (rule.min_length, rule.max_length, rule.offset, rule.match, rule.mask, rule.reserved) == \
        (0x0102, 0x0304, 0x0506, 0x0708090A, 0x0B0C0D0E, False)
    assert fi_model.Rule.decode(encode_rule(reserved_bits=0xF8E00000F8F880FF)).reserved
    assert encode_rule(reserved_bits=0xF8E00000F8F880FF)[:8] == bytes([0xF9, 0xE0, 0, 0, 0xF8, 0xFF, 0x80, 0xFF])
    for outside in (1 << 56, 1 << 48, 1 << 40, 1 << 38):
        with pytest.raises(ValueError):
            encode_rule(reserved_bits=outside)


def test_all_new_bits_set_and_clear():
    raw = bytearray(encode_rule(correct=True, field=FIELD_UDP_LENGTH, value=0x0777))
    frame = udp_frame(200)
    assert fi_model.edit_frame(frame, bytes(raw)) != frame
    raw[10:24] = b"\xff" * 14
    for length in (1, 60, 200, 9216):
        assert fi_model.edit_frame(udp_frame(length), bytes(raw)) == udp_frame(length)
    raw[0:8] = bytes(a | b for a, b in zip(raw[0:8], RESERVED_BITS))
    raw[10:24] = bytes(14)
    assert fi_model.edit_frame(frame, bytes(raw)) == frame


def test_enable_low_with_selecting_fields():
    frame = udp_frame(200)
    fields = dict(min_length=200, max_length=200, offset=0, match=match_at(frame, 0), mask=0xFFFFFFFF, **visible(200))
    assert fi_model.edit_frame(frame, encode_rule(**fields)) != frame
    assert fi_model.edit_frame(frame, encode_rule(enable=False, **fields)) == frame


def test_window_takes_received_length():
    frame = udp_frame(200)
    truncated = encode_rule(max_length=200, realign=REALIGN_TRUNCATE, length=50)
    assert fi_model.edit_frame(frame, truncated) == frame[:50]
    padded = encode_rule(min_length=201, realign=REALIGN_PAD, length=300)
    assert fi_model.edit_frame(frame, padded) == frame
    assert fi_model.edit_frame(frame, encode_rule(min_length=200, realign=REALIGN_PAD, length=300)) \
        == frame + bytes(100)


def test_match_takes_received_bytes():
    # The UDP length (bytes 38 and 39) is both compared and written, and an insert at L3 moves byte 40 to 48.
    frame = udp_frame(200)
    edit = dict(field=FIELD_UDP_LENGTH, value=0x0BAD, offset=38, mask=0xFFFF0000)
    edited = fi_model.edit_frame(frame, encode_rule(match=match_at(frame, 38), **edit))
    assert edited[38:40] == b"\x0b\xad"
    assert fi_model.edit_frame(frame, encode_rule(match=0x0BAD0000, **edit)) == frame
    insert = encode_rule(realign=REALIGN_INSERT, boundary=BOUNDARY_L3, count=8, offset=40,
                         match=match_at(frame, 40), mask=0xFFFFFFFF)
    assert fi_model.edit_frame(frame, insert) == frame[:14] + bytes(8) + frame[14:]


def test_window_and_match_together():
    frame = udp_frame(200)
    match = dict(offset=6, match=match_at(frame, 6), mask=0xFFFFFFFF)
    wrong = dict(match, match=match_at(frame, 6, 0x00010000))
    for window, fields, applied in ((dict(min_length=200), match, True), (dict(min_length=201), match, False),
                                    (dict(max_length=200), wrong, False), (dict(max_length=199), wrong, False)):
        rule = encode_rule(**window, **fields, **visible(200))
        assert (fi_model.edit_frame(frame, rule) != frame) == applied


def test_selection_in_block():
    # A write applies from the next frame on; a rule with a reserved bit or a failing filter leaves frames as
    # they are, and a later write restores the edit.
    block = FaultInjector()
    frame = udp_frame(200)
    edit = visible(200)
    for fields, applied in ((dict(), True), (dict(max_length=199), False), (dict(reserved_bits=1), False),
                            (dict(offset=0, match=match_at(frame, 0), mask=0xFF000000), True),
                            (dict(offset=0, match=match_at(frame, 0, 0x01000000), mask=0xFF000000), False)):
        assert block.receive(config_packet(0x01, 3, encode_rule(**fields, **edit)), stream=0) is None
        assert (block.receive(frame, stream=3) != frame) == applied


def wrong_matches(window=True, wrap=False):
    def matches(self, frame, header_bytes=fi_model.HEADER_BYTES):
        limit = min(header_bytes, len(frame)) if window else len(frame)
        match, mask = self.match.to_bytes(4, "big"), self.mask.to_bytes(4, "big")
        for k in range(4):
            position = (self.offset + k) & 0xFFFF if wrap else self.offset + k
            if mask[k] and (position >= limit or (frame[position] ^ match[k]) & mask[k]):
                return False
        return True
    return matches


def wrong_end_check_wraps(self, frame, header_bytes=fi_model.HEADER_BYTES):
    """Frame end taken as offset >= limit - k in eight bits, with the bus reading zero past the frame."""
    limit = min(header_bytes, len(frame))
    match, mask = self.match.to_bytes(4, "big"), self.mask.to_bytes(4, "big")
    for k in range(4):
        if not mask[k]:
            continue
        if self.offset >= (limit - k) % 256:
            return False
        position = self.offset + k
        if ((frame[position] if position < limit else 0) ^ match[k]) & mask[k]:
            return False
    return True


def wrong_unlimited_maximum(self, length):
    return self.min_length <= length <= self.max_length


def wrong_inclusive_minimum(self, length):
    return self.min_length < length and (self.max_length == 0 or length <= self.max_length)


def wrong_reserved_ignored(self, frame, header_bytes=fi_model.HEADER_BYTES):
    return self.enable and self.in_window(len(frame)) and self.matches(frame, header_bytes)


@pytest.mark.parametrize("name, replacement, caught", [
    ("matches", wrong_matches(window=False), "byte 96 masked"),
    ("matches", wrong_matches(wrap=True), "offset does not wrap"),
    ("matches", wrong_end_check_wraps, "1-byte frame, byte 98 masked"),
    ("matches", wrong_end_check_wraps, "2-byte frame, byte 3 masked"),
    ("in_window", wrong_unlimited_maximum, "window 100 to 0, L 9216"),
    ("in_window", wrong_inclusive_minimum, "window 100 to 200, L 100"),
    ("applies", wrong_reserved_ignored, "reserved byte 7 bit 0"),
])
def test_checker_fails_on_a_wrong_selection(monkeypatch, name, replacement, caught):
    monkeypatch.setattr(fi_model.Rule, name, replacement)
    found = selection_failures(fi_model)
    monkeypatch.undo()
    assert caught in found


def test_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--out", str(tmp_path)], check=True)
    for path in sorted(tmp_path.iterdir()):
        committed = ROOT / "tb" / "vectors" / path.name
        assert committed.exists(), path.name
        assert committed.read_bytes() == path.read_bytes(), path.name


def test_release_1_1_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--release", "1.1", "--out", str(tmp_path)],
                   check=True)
    assert sorted(path.name for path in tmp_path.iterdir()) == ["config.beat.hex", "config.rec.hex"]
    for path in sorted(tmp_path.iterdir()):
        assert (ROOT / "eco" / "vectors" / path.name).read_bytes() == path.read_bytes(), path.name


# RELEASE 2.0

def test_release_2_0_frame_entries():
    deep, earlier = FaultInjector(release="2.0"), FaultInjector(release="1.1")
    assert (deep.frame_entries, earlier.frame_entries) == (256, 16)
    assert [deep.frames_held(beats) for beats in (1, 2, 144)] == [256, 128, 1]
    assert [earlier.frames_held(beats) for beats in (1, 16, 17)] == [16, 16, 15]
    assert suspend_failures("2.0") == []


@pytest.mark.parametrize("name", ["gen_reset", "port_reset", "buffer_full"])
def test_release_2_0_runs_extend_release_1_0(name):
    import gen_vectors
    old, new = getattr(gen_vectors, name)(), gen_vectors.DEEP_RUNS[name]("2.0")
    assert new.items[:len(old.items)] == old.items and len(new.items) > len(old.items)
    assert new.rx_beats[:len(old.rx_beats)] == old.rx_beats
    assert new.expected[:len(old.expected)] == old.expected


def test_release_2_0_fills_need_every_entry():
    # Each fill expects more frames than 16 entries hold, so that it fails on release 1.1.
    import gen_vectors
    for name in ("gen_reset", "port_reset", "buffer_full"):
        fills = [item >> 56 & 0xFFFF for item in gen_vectors.DEEP_RUNS[name]("2.0").items
                 if item >> 120 == gen_vectors.MAC and item >> 112 & 0xFF == gen_vectors.MAC_PAUSE]
        assert [fill for fill in fills if fill] and all(fill in (0, 128, 256) for fill in fills), name


def test_release_2_0_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--release", "2.0", "--out", str(tmp_path)],
                   check=True)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(f"{run}.{kind}.hex" for run in ("gen_reset", "port_reset", "buffer_full", "throughput")
                           for kind in ("rec", "beat"))
    for name in names:
        assert (ROOT / "deep" / "vectors" / name).read_bytes() == (tmp_path / name).read_bytes(), name


# RELEASE 2.2

def test_release_2_2_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--release", "2.2", "--out", str(tmp_path)],
                   check=True)
    names = sorted(path.name for path in tmp_path.iterdir())
    runs = ("length_rules", "length_wrap_pad", "wrap_pad_latency", "wrap_pad_beats")
    assert names == sorted(f"{run}.{kind}.hex" for run in runs for kind in ("rec", "beat"))
    for name in names:
        assert (ROOT / "lp" / "vectors" / name).read_bytes() == (tmp_path / name).read_bytes(), name

