from dataclasses import dataclass, field

HEADER_BYTES = 96
BEAT_BYTES = 64
MAX_FRAME_BYTES = 9216
MAX_COUNT = 64
RULE_BYTES = 24
RULES = 256
CONFIG_ETHERTYPE = 0x88B5
OPCODE_WRITE = 0x01
OPCODE_CLEAR = 0x02
OPCODE_SUSPEND = 0x03                       # release 1.1 and later
RELEASES = ("1.0", "1.1", "2.0")
FRAME_ENTRIES = {"1.0": 16, "1.1": 16, "2.0": 256}
BUFFER_BEATS = 256

# FIELD CODES
FIELD_NONE = 0
FIELD_8023_LENGTH = 1
FIELD_IPV4_IHL = 2
FIELD_IPV4_TOTAL_LENGTH = 3
FIELD_IPV4_FRAGMENT_OFFSET = 4
FIELD_IPV6_PAYLOAD_LENGTH = 5
FIELD_UDP_LENGTH = 6
FIELD_TCP_DATA_OFFSET = 7
FIELD_TCP_URGENT_POINTER = 8
FIELD_GENEVE_OPTION_LENGTH = 9
INNER = 8                                   # inner code = outer code + 8, for codes 2 to 8

# REALIGNMENT
REALIGN_NONE = 0
REALIGN_INSERT = 1
REALIGN_DELETE = 2
REALIGN_TRUNCATE = 3
REALIGN_PAD = 4

# BOUNDARIES
BOUNDARY_L3 = 0
BOUNDARY_L4 = 1
BOUNDARY_L4_PAYLOAD = 2
BOUNDARY_TUNNEL_PAYLOAD = 3
BOUNDARY_INNER_L3 = 4
BOUNDARY_INNER_L4 = 5
BOUNDARY_INNER_L4_PAYLOAD = 6
BOUNDARY_NONE = 7

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
ETHERTYPE_MPLS = (0x8847, 0x8848)
ETHERTYPE_VLAN = (0x8100, 0x88A8)
ETHERTYPE_TEB = 0x6558
PROTO_UDP = 17
PROTO_TCP = 6
PORT_VXLAN = 4789
PORT_GENEVE = 6081


def be16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


# CHECKSUM ARITHMETIC

def ones_sum(data, total=0):
    """Ones-complement sum of big-endian 16-bit words, an odd tail padded with zero."""
    for i in range(0, len(data) - 1, 2):
        total += (data[i] << 8) | data[i + 1]
    if len(data) % 2:
        total += data[-1] << 8
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data, total=0):
    return ~ones_sum(data, total) & 0xFFFF


# PARSE RESULT

@dataclass
class Field:
    offset: int
    size: int                               # bytes, 1 or 2
    mask: int                               # field bits within the big-endian bytes

    @property
    def shift(self):
        return (self.mask & -self.mask).bit_length() - 1

    @property
    def width(self):
        return bin(self.mask).count("1")

    def read(self, data):
        raw = data[self.offset] if self.size == 1 else be16(data, self.offset)
        return (raw & self.mask) >> self.shift

    def write(self, data, value):
        raw = data[self.offset] if self.size == 1 else be16(data, self.offset)
        raw = (raw & ~self.mask) | ((value << self.shift) & self.mask)
        if self.size == 1:
            data[self.offset] = raw & 0xFF
        else:
            data[self.offset] = (raw >> 8) & 0xFF
            data[self.offset + 1] = raw & 0xFF


@dataclass
class Span:
    code: int                               # field code of the span length
    field_offset: int
    start: int                              # S: first byte that the length counts
    after_header: bool = False              # counts from the byte after its own header, so S itself is inside


@dataclass
class IpHeader:
    version: int
    start: int
    header_bytes: int                       # 4 x IHL as received, or 40


@dataclass
class Checksum:
    kind: str                               # "ipv4", "udp" or "tcp"
    start: int                              # first byte of the header that holds it
    offset: int                             # first byte of the checksum field
    header_bytes: int                       # IPv4 header and TCP header only
    ip: IpHeader = None                     # for the pseudo-header


@dataclass
class Parse:
    fields: dict = field(default_factory=dict)
    boundaries: dict = field(default_factory=dict)
    spans: list = field(default_factory=list)
    checksums: list = field(default_factory=list)     # inner ones first
    headers: list = field(default_factory=list)       # names, for the tests and the vector generator
    extents: list = field(default_factory=list)       # (start, bytes) of every IP, UDP and TCP header


# PARSER

class _Walk:
    def __init__(self, frame, header_bytes):
        self.frame = frame
        self.limit = min(len(frame), header_bytes)
        self.result = Parse()

    def fits(self, start, size):
        return start + size <= self.limit

    def byte(self, offset):
        return self.frame[offset] if offset < self.limit else None


def _parse_ip(walk, start, inner, ethertype=None, nibble=None):
    """Parse an IPv4 or IPv6 header at start. Returns (IpHeader, L4 protocol or None) or None."""
    frame, result = walk.frame, walk.result
    first = walk.byte(start)
    if first is None:
        return None
    version = first >> 4
    if ethertype is not None:
        wanted = 4 if ethertype == ETHERTYPE_IPV4 else 6
        if version != wanted:
            return None
    elif version != nibble:
        return None
    code_shift = INNER if inner else 0
    prefix = "inner_" if inner else ""
    if version == 4:
        ihl = first & 0x0F
        if ihl < 5 or not walk.fits(start, 4 * ihl):
            return None
        ip = IpHeader(4, start, 4 * ihl)
        result.headers.append(prefix + "ipv4")
        result.extents.append((start, 4 * ihl))
        result.fields[FIELD_IPV4_IHL + code_shift] = Field(start, 1, 0x0F)
        result.fields[FIELD_IPV4_TOTAL_LENGTH + code_shift] = Field(start + 2, 2, 0xFFFF)
        result.fields[FIELD_IPV4_FRAGMENT_OFFSET + code_shift] = Field(start + 6, 2, 0x1FFF)
        result.spans.append(Span(FIELD_IPV4_TOTAL_LENGTH + code_shift, start + 2, start))
        fragment = be16(frame, start + 6)
        protocol = frame[start + 9] if (fragment & 0x3FFF) == 0 else None
        return ip, protocol
    if version == 6:
        if not walk.fits(start, 40):
            return None
        ip = IpHeader(6, start, 40)
        result.headers.append(prefix + "ipv6")
        result.extents.append((start, 40))
        result.fields[FIELD_IPV6_PAYLOAD_LENGTH + code_shift] = Field(start + 4, 2, 0xFFFF)
        result.spans.append(Span(FIELD_IPV6_PAYLOAD_LENGTH + code_shift, start + 4, start + 40, True))
        return ip, frame[start + 6]
    return None


def _parse_l4(walk, ip, protocol, inner):
    """Parse UDP or TCP after ip. Returns (end of header, protocol name, UDP destination port) or None."""
    frame, result = walk.frame, walk.result
    start = ip.start + ip.header_bytes
    code_shift = INNER if inner else 0
    prefix = "inner_" if inner else ""
    if protocol == PROTO_UDP:
        if not walk.fits(start, 8):
            return None
        result.headers.append(prefix + "udp")
        result.extents.append((start, 8))
        result.fields[FIELD_UDP_LENGTH + code_shift] = Field(start + 4, 2, 0xFFFF)
        result.spans.append(Span(FIELD_UDP_LENGTH + code_shift, start + 4, start))
        if be16(frame, start + 6) != 0:
            result.checksums.append(Checksum("udp", start, start + 6, 8, ip))
        return start + 8, "udp", be16(frame, start + 2)
    if protocol == PROTO_TCP:
        offset_byte = walk.byte(start + 12)
        if offset_byte is None:
            return None
        data_offset = offset_byte >> 4
        if data_offset < 5 or not walk.fits(start, 4 * data_offset):
            return None
        result.headers.append(prefix + "tcp")
        result.extents.append((start, 4 * data_offset))
        result.fields[FIELD_TCP_DATA_OFFSET + code_shift] = Field(start + 12, 1, 0xF0)
        result.fields[FIELD_TCP_URGENT_POINTER + code_shift] = Field(start + 18, 2, 0xFFFF)
        result.checksums.append(Checksum("tcp", start, start + 16, 4 * data_offset, ip))
        return start + 4 * data_offset, "tcp", None
    return None


def _parse_ethernet_tags(walk, start, max_tags):
    """Ethernet header and VLAN tags at start. Returns the offset of the type field after the tags, or None."""
    if not walk.fits(start, 14):
        return None
    type_offset = start + 12
    for _ in range(max_tags):
        if be16(walk.frame, type_offset) not in ETHERTYPE_VLAN:
            break
        if not walk.fits(type_offset + 2, 4):
            return None
        type_offset += 4
    return type_offset


def parse(frame, header_bytes=HEADER_BYTES):
    walk = _Walk(frame, header_bytes)
    result = walk.result

    # ETHERNET AND TAGS
    type_offset = _parse_ethernet_tags(walk, 0, 2)
    if type_offset is None:
        return result
    result.headers.append("ethernet")
    ethertype = be16(frame, type_offset)
    l3 = type_offset + 2
    if ethertype < 0x0600:
        result.fields[FIELD_8023_LENGTH] = Field(type_offset, 2, 0xFFFF)
        result.spans.append(Span(FIELD_8023_LENGTH, type_offset, l3, True))
        result.boundaries[BOUNDARY_L3] = l3
        return result

    # MPLS
    nibble = None
    if ethertype in ETHERTYPE_MPLS:
        bottom = False
        for _ in range(4):
            if not walk.fits(l3, 4):
                return result
            bottom = frame[l3 + 2] & 1
            l3 += 4
            if bottom:
                break
        if not bottom:
            return result
        result.headers.append("mpls")
        result.boundaries[BOUNDARY_L3] = l3
        first = walk.byte(l3)
        if first is None:
            return result
        nibble = first >> 4
        ethertype = None
    else:
        result.boundaries[BOUNDARY_L3] = l3
        if ethertype not in (ETHERTYPE_IPV4, ETHERTYPE_IPV6):
            return result

    # OUTER IP
    parsed = _parse_ip(walk, l3, False, ethertype, nibble)
    if parsed is None:
        return result
    ip, protocol = parsed
    if ip.version == 4:
        result.checksums.append(Checksum("ipv4", ip.start, ip.start + 10, ip.header_bytes))
    result.boundaries[BOUNDARY_L4] = ip.start + ip.header_bytes

    # OUTER L4
    parsed = _parse_l4(walk, ip, protocol, False)
    if parsed is None:
        return result
    l4_end, l4_name, port = parsed
    result.boundaries[BOUNDARY_L4_PAYLOAD] = l4_end

    # TUNNEL
    tunnel = l4_end
    if l4_name != "udp" or port not in (PORT_VXLAN, PORT_GENEVE):
        return result
    if port == PORT_VXLAN:
        if not walk.fits(tunnel, 8):
            return result
        result.headers.append("vxlan")
        inner_ethernet = tunnel + 8
        follows = True
    else:
        first = walk.byte(tunnel)
        if first is None or first >> 6 != 0:
            return result
        options = first & 0x3F
        if not walk.fits(tunnel, 8 + 4 * options):
            return result
        result.headers.append("geneve")
        result.fields[FIELD_GENEVE_OPTION_LENGTH] = Field(tunnel, 1, 0x3F)
        inner_ethernet = tunnel + 8 + 4 * options
        follows = be16(frame, tunnel + 2) == ETHERTYPE_TEB
    result.boundaries[BOUNDARY_TUNNEL_PAYLOAD] = inner_ethernet
    if not follows:
        return result

    # INNER ETHERNET, IP AND L4
    type_offset = _parse_ethernet_tags(walk, inner_ethernet, 1)
    if type_offset is None:
        return result
    result.headers.append("inner_ethernet")
    inner_l3 = type_offset + 2
    result.boundaries[BOUNDARY_INNER_L3] = inner_l3
    inner_type = be16(frame, type_offset)
    if inner_type not in (ETHERTYPE_IPV4, ETHERTYPE_IPV6):
        return result
    parsed = _parse_ip(walk, inner_l3, True, inner_type)
    if parsed is None:
        return result
    inner_ip, inner_protocol = parsed
    inner_checksums = []
    if inner_ip.version == 4:
        inner_checksums.append(Checksum("ipv4", inner_ip.start, inner_ip.start + 10, inner_ip.header_bytes))
    result.boundaries[BOUNDARY_INNER_L4] = inner_ip.start + inner_ip.header_bytes
    before = len(result.checksums)
    parsed = _parse_l4(walk, inner_ip, inner_protocol, True)
    inner_checksums += result.checksums[before:]
    del result.checksums[before:]
    if parsed is not None:
        result.boundaries[BOUNDARY_INNER_L4_PAYLOAD] = parsed[0]
    result.checksums[:0] = inner_checksums
    return result


# RULES
RESERVED_BITS = bytes([0xF8, 0xE0, 0x00, 0x00, 0xF8, 0xF8, 0x80, 0xFF])    # rule bytes 0 to 7
MATCH_BYTES = 4


@dataclass
class Rule:
    enable: bool
    correct: bool
    add: bool
    field: int
    value: int
    realign: int
    boundary: int
    count: int
    length: int
    min_length: int = 0
    max_length: int = 0                     # 0 for no upper limit
    offset: int = 0
    match: int = 0                          # byte 16 of the rule in bits 31:24
    mask: int = 0
    reserved: bool = False

    @classmethod
    def decode(cls, raw):
        assert len(raw) == RULE_BYTES
        reserved = any(raw[i] & bits for i, bits in enumerate(RESERVED_BITS))
        return cls(enable=bool(raw[0] & 1), correct=bool(raw[0] & 2), add=bool(raw[0] & 4),
                   field=raw[1] & 0x1F, value=be16(raw, 2), realign=raw[4] & 7,
                   boundary=raw[5] & 7, count=min(raw[6] & 0x7F, MAX_COUNT), length=be16(raw, 8),
                   min_length=be16(raw, 10), max_length=be16(raw, 12), offset=be16(raw, 14),
                   match=int.from_bytes(raw[16:20], "big"), mask=int.from_bytes(raw[20:24], "big"),
                   reserved=reserved)

    def in_window(self, length):
        return self.min_length <= length and (self.max_length == 0 or length <= self.max_length)

    def matches(self, frame, header_bytes=HEADER_BYTES):
        """Header match on the frame as received."""
        match = self.match.to_bytes(MATCH_BYTES, "big")
        mask = self.mask.to_bytes(MATCH_BYTES, "big")
        for k in range(MATCH_BYTES):
            if mask[k] == 0:
                continue
            position = self.offset + k
            if position >= header_bytes or position >= len(frame):
                return False
            if (frame[position] ^ match[k]) & mask[k]:
                return False
        return True

    def applies(self, frame, header_bytes=HEADER_BYTES):
        return (self.enable and not self.reserved and self.in_window(len(frame))
                and self.matches(frame, header_bytes))


def encode_rule(enable=True, correct=False, add=False, field=0, value=0, realign=0, boundary=7,
                count=0, length=0, min_length=0, max_length=0, offset=0, match=0, mask=0, reserved_bits=0):
    """Rule bytes. reserved_bits is laid over bytes 0 to 7 (byte 0 in bits 63:56) and may set only reserved
    bits."""
    reserved = reserved_bits.to_bytes(8, "big")
    if any(byte & ~bits & 0xFF for byte, bits in zip(reserved, RESERVED_BITS)):
        raise ValueError(f"reserved_bits {reserved_bits:#x} sets a bit that is not reserved")
    raw = bytearray(RULE_BYTES)
    raw[0] = int(enable) | (int(correct) << 1) | (int(add) << 2)
    raw[1] = field & 0x1F
    raw[2], raw[3] = (value >> 8) & 0xFF, value & 0xFF
    raw[4] = realign & 7
    raw[5] = boundary & 7
    raw[6] = count & 0x7F
    raw[8], raw[9] = (length >> 8) & 0xFF, length & 0xFF
    for i, byte in enumerate(reserved):
        raw[i] |= byte
    raw[10:12] = min_length.to_bytes(2, "big")
    raw[12:14] = max_length.to_bytes(2, "big")
    raw[14:16] = offset.to_bytes(2, "big")
    raw[16:20] = match.to_bytes(MATCH_BYTES, "big")
    raw[20:24] = mask.to_bytes(MATCH_BYTES, "big")
    return bytes(raw)


# REALIGNMENT

class _Realignment:
    """The realignment as a map from received positions to edited ones."""

    def __init__(self, kind, position, count, length):
        self.kind, self.position, self.count, self.length = kind, position, count, length

    def apply(self, data):
        if self.kind == REALIGN_INSERT:
            return data[:self.position] + bytearray(self.count) + data[self.position:]
        if self.kind == REALIGN_DELETE:
            return data[:self.position] + data[self.position + self.count:]
        if self.kind == REALIGN_TRUNCATE:
            return data[:self.length]
        if self.kind == REALIGN_PAD:
            return data + bytearray(self.length - len(data))
        return bytearray(data)

    def deletes(self, offset):
        return self.kind == REALIGN_DELETE and self.position <= offset < self.position + self.count

    def survives(self, offset):
        if self.kind == REALIGN_DELETE:
            return not self.deletes(offset)
        if self.kind == REALIGN_TRUNCATE:
            return offset < self.length
        return True

    def map(self, offset):
        """Edited position of received byte offset; a removed byte maps to where the removal happened."""
        if self.kind == REALIGN_INSERT and offset >= self.position:
            return offset + self.count
        if self.kind == REALIGN_DELETE and offset >= self.position:
            return max(self.position, offset - self.count)
        return offset

    def span_change(self, start, length, frame_length, after_header=False):
        """Bytes that the realignment adds to the span from start. A span that starts after its own header
        takes an insert or pad at start, and one that starts at its header's first byte does not."""
        end = start + length
        first = start if after_header else start + 1
        if self.kind == REALIGN_INSERT:
            return self.count if first <= self.position <= end else 0
        if self.kind == REALIGN_DELETE:
            return -_overlap(self.position, self.position + self.count, start, end)
        if self.kind == REALIGN_TRUNCATE:
            return -_overlap(self.length, frame_length, start, end)
        if self.kind == REALIGN_PAD:
            return self.length - frame_length if first <= frame_length <= end else 0
        return 0


def _overlap(low_a, high_a, low_b, high_b):
    return max(0, min(high_a, high_b) - max(low_a, low_b))


def _realignment(rule, result, frame_length):
    kind, position, count, length = REALIGN_NONE, 0, 0, 0
    if rule.realign in (REALIGN_INSERT, REALIGN_DELETE):
        boundary = result.boundaries.get(rule.boundary) if rule.boundary != BOUNDARY_NONE else None
        if boundary is not None and boundary <= frame_length:
            count = rule.count
            if rule.realign == REALIGN_DELETE:
                count = min(count, frame_length - boundary)
            if count:
                kind, position = rule.realign, boundary
    elif rule.realign == REALIGN_TRUNCATE:
        if 1 <= rule.length < frame_length:
            kind, length = REALIGN_TRUNCATE, rule.length
    elif rule.realign == REALIGN_PAD:
        target = min(rule.length, MAX_FRAME_BYTES)
        if target > frame_length:
            kind, length = REALIGN_PAD, target
    return _Realignment(kind, position, count, length)


def deletes_into_header(frame, raw_rule, header_bytes=HEADER_BYTES):
    """True when the rule corrects and deletes bytes of an IP, UDP or TCP header."""
    if raw_rule is None:
        return False
    rule = Rule.decode(raw_rule)
    if not (rule.correct and rule.applies(frame, header_bytes)):
        return False
    result = parse(frame, header_bytes)
    realignment = _realignment(rule, result, len(frame))
    if realignment.kind != REALIGN_DELETE:
        return False
    low, high = realignment.position, realignment.position + realignment.count
    return any(_overlap(low, high, start, start + size) for start, size in result.extents)


# CHECKSUMS OVER THE EDITED FRAME

def _window(data, start, size):
    """size bytes of data from start; bytes past the end count as zero."""
    piece = bytes(data[start:start + size])
    return piece + bytes(size - len(piece)) if size > 0 else b""


def _ip_end(work, realignment, ip):
    """Edited position of the end of the IP packet. The packet starts where its first byte went, which is the
    delete position when a delete removed that byte, and its length is the one written, modulo 2 to the 16."""
    if ip.version == 4:
        return realignment.map(ip.start) + be16(work, ip.start + 2)
    return realignment.map(ip.start) + 40 + be16(work, ip.start + 4)


def _compute_checksum(frame, work, edited, realignment, item):
    """Checksum of item over the edited frame. Lengths are read from work, the received frame after the field
    writes and before the realignment, so that a length whose bytes were removed still counts."""
    for i in range(2):
        if realignment.survives(item.offset + i):
            edited[realignment.map(item.offset + i)] = 0
    start = realignment.map(item.start)
    if item.kind == "ipv4":
        return checksum(_window(edited, start, item.header_bytes))

    # PSEUDO-HEADER
    # The addresses are taken as received, also where a delete has removed them.
    ip = item.ip
    if ip.version == 4:
        addresses = bytes(frame[ip.start + 12:ip.start + 20])
    else:
        addresses = bytes(frame[ip.start + 8:ip.start + 40])
    if item.kind == "udp":
        l4_length = be16(work, item.start + 4)
        protocol = PROTO_UDP
    else:
        l4_length = max(0, _ip_end(work, realignment, ip) - start)
        protocol = PROTO_TCP
    if ip.version == 4:
        pseudo = addresses + bytes([0, protocol]) + (l4_length & 0xFFFF).to_bytes(2, "big")
    else:
        pseudo = addresses + l4_length.to_bytes(4, "big") + bytes([0, 0, 0, protocol])
    value = checksum(_window(edited, start, l4_length), ones_sum(pseudo))
    if item.kind == "udp" and value == 0:
        value = 0xFFFF
    return value


def _write_checksum(edited, realignment, item, value):
    for i, byte in enumerate((value >> 8, value & 0xFF)):
        if realignment.survives(item.offset + i):
            edited[realignment.map(item.offset + i)] = byte


# FRAME EDIT

def edit_frame(frame, raw_rule, header_bytes=HEADER_BYTES):
    """Frame as it leaves, under the rule bytes raw_rule (None for an invalid rule)."""
    if raw_rule is None:
        return bytes(frame)
    rule = Rule.decode(raw_rule)
    if not rule.applies(frame, header_bytes):
        return bytes(frame)
    result = parse(frame, header_bytes)
    work = bytearray(frame)

    # FIELD EDIT
    chosen = result.fields.get(rule.field)
    if chosen is not None:
        limit = (1 << chosen.width) - 1
        value = (chosen.read(frame) + rule.value if rule.add else rule.value) & limit
        chosen.write(work, value)

    # SPAN LENGTHS
    realignment = _realignment(rule, result, len(frame))
    if rule.correct:
        for span in result.spans:
            if span.code == rule.field:
                continue
            received = be16(frame, span.field_offset)
            change = realignment.span_change(span.start, received, len(frame), span.after_header)
            Field(span.field_offset, 2, 0xFFFF).write(work, (received + change) & 0xFFFF)

    # REALIGN AND RECOMPUTE
    # A checksum whose header lost its first byte to a delete keeps its received bytes.
    edited = realignment.apply(work)
    if rule.correct:
        for item in result.checksums:
            if realignment.deletes(item.start):
                continue
            _write_checksum(edited, realignment, item, _compute_checksum(frame, work, edited, realignment, item))
    return bytes(edited)


# BLOCK

class FaultInjector:
    """The block seen from its ports: packets in arrival order, edited frames out."""

    def __init__(self, header_bytes=HEADER_BYTES, release="1.0"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release!r}")
        self.header_bytes = header_bytes
        self.release = release
        self.frame_entries = FRAME_ENTRIES[release]
        self.rules = [None] * RULES
        self.suspended = False

    def frames_held(self, beats):
        """Frames of the given beat count that the stores take while nothing leaves."""
        return min(self.frame_entries, BUFFER_BEATS // beats)

    def generator_reset(self):
        self.rules = [None] * RULES
        self.suspended = False

    def active_rule(self, stream):
        """Rule bytes that the next frame of the stream is edited under, or None."""
        return None if self.suspended else self.rules[stream]

    def config(self, packet):
        """Apply a one-beat packet that carries 0x88B5; False when it is malformed."""
        length = len(packet)
        opcode = packet[14] if length > 14 else None
        if opcode == OPCODE_WRITE and length >= 40:
            self.rules[packet[15]] = bytes(packet[16:40])
            return True
        if opcode == OPCODE_CLEAR and length >= 16:
            self.rules[packet[15]] = None
            return True
        if opcode == OPCODE_SUSPEND and self.release != "1.0" and length >= 17 and packet[16] & 0xFE == 0:
            self.suspended = bool(packet[16] & 1)
            return True
        return False

    def receive(self, packet, stream, beats=None):
        """Take one packet of len(packet) bytes in beats beats; return the frame that leaves, or None."""
        length = len(packet)
        if beats is None:
            beats = max(1, -(-length // BEAT_BYTES))

        # MALFORMED AND OVERSIZE
        # Keep bit 0 low on the last beat leaves that beat with no byte, and the whole packet is dropped.
        if length <= BEAT_BYTES * (beats - 1):
            return None
        if beats == 1 and is_config(packet):
            self.config(packet)
            return None
        if length > MAX_FRAME_BYTES:
            return None
        return edit_frame(packet, self.active_rule(stream), self.header_bytes)


def is_config(packet):
    return len(packet) >= 14 and be16(packet, 12) == CONFIG_ETHERTYPE


def config_packet(opcode, index, rule=b"", length=None, filler=0):
    """rule holds the bytes from byte 16 on: the rule of a write, or the suspend byte of opcode 0x03."""
    body = bytearray(12) + CONFIG_ETHERTYPE.to_bytes(2, "big") + bytes([opcode, index]) + bytes(rule)
    if length is None:
        length = max(len(body), 40 if opcode == OPCODE_WRITE else 16)
    body += bytes((filler + i) & 0xFF for i in range(max(0, length - len(body))))
    return bytes(body[:length])


def suspend_packet(suspend, index=0, length=17, byte16=None):
    """Opcode 0x03 with byte 16 set to suspend (1) or resume (0), or to byte16 when given."""
    value = int(bool(suspend)) if byte16 is None else byte16
    return config_packet(OPCODE_SUSPEND, index, bytes([value]), length)
