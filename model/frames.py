from dataclasses import dataclass, field

from fi_model import (ETHERTYPE_IPV4, ETHERTYPE_IPV6, ETHERTYPE_TEB, PORT_GENEVE, PORT_VXLAN, PROTO_TCP, PROTO_UDP,
                      checksum, ones_sum)

MASK64 = (1 << 64) - 1


# PAYLOAD
# Byte i of a frame with seed s is byte (i mod 8) of mix64(s * 2^32 + i / 8). The testbench computes the
# same bytes for every beat past the ones that the vectors hold.

def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def payload_byte(seed, offset):
    return (mix64(((seed << 32) + (offset >> 3)) & MASK64) >> (8 * (offset & 7))) & 0xFF


def payload(seed, start, end):
    return bytes(payload_byte(seed, i) for i in range(start, end))


# HEADERS

@dataclass
class Ethernet:
    destination: bytes = bytes.fromhex("020000000001")
    source: bytes = bytes.fromhex("020000000002")
    vlans: list = field(default_factory=list)        # tag types, 0x8100 or 0x88A8
    mpls: int = 0                                    # labels
    bottom_of_stack: bool = True
    ethertype: int = None                            # None: from the next header
    length_field: bool = False                       # 802.3 length instead of a type


@dataclass
class IPv4:
    source: bytes = bytes([10, 0, 0, 1])
    destination: bytes = bytes([10, 0, 0, 2])
    options: bytes = b""
    fragment_offset: int = 0
    more_fragments: bool = False
    protocol: int = None
    total_length: int = None                         # None: to the end of the packet
    identification: int = 0x1234
    version: int = 4
    ihl: int = None


@dataclass
class IPv6:
    source: bytes = bytes.fromhex("20010db8000000000000000000000001")
    destination: bytes = bytes.fromhex("20010db8000000000000000000000002")
    next_header: int = None
    payload_length: int = None


@dataclass
class UDP:
    source_port: int = 40000
    destination_port: int = 9
    zero_checksum: bool = False
    length: int = None


@dataclass
class TCP:
    source_port: int = 40001
    destination_port: int = 80
    options: bytes = b""
    urgent: int = 0
    sequence: int = 0x01020304
    data_offset: int = None


@dataclass
class VXLAN:
    vni: int = 0x123456


@dataclass
class Geneve:
    options: bytes = b""
    protocol: int = ETHERTYPE_TEB
    version: int = 0


def _header_bytes(layer, following):
    if isinstance(layer, Ethernet):
        data = bytearray(layer.destination + layer.source)
        types = list(layer.vlans)
        for index, tag_type in enumerate(types):
            data += tag_type.to_bytes(2, "big") + (0x0064 + index).to_bytes(2, "big")
        if layer.length_field:
            ethertype = 0
        elif layer.ethertype is not None:
            ethertype = layer.ethertype
        elif layer.mpls:
            ethertype = 0x8847
        elif isinstance(following, IPv6):
            ethertype = ETHERTYPE_IPV6
        elif isinstance(following, IPv4):
            ethertype = ETHERTYPE_IPV4
        else:
            ethertype = 0x88B6
        data += ethertype.to_bytes(2, "big")
        for label in range(layer.mpls):
            bottom = layer.bottom_of_stack and label == layer.mpls - 1
            data += bytes([0x01, 0x23 + label, 0x40 | int(bottom), 0x40])
        return data
    if isinstance(layer, IPv4):
        assert len(layer.options) % 4 == 0
        ihl = layer.ihl if layer.ihl is not None else 5 + len(layer.options) // 4
        fragment = layer.fragment_offset | (0x2000 if layer.more_fragments else 0)
        protocol = layer.protocol
        if protocol is None:
            protocol = PROTO_TCP if isinstance(following, TCP) else PROTO_UDP
        return bytearray([layer.version << 4 | ihl, 0, 0, 0]) + layer.identification.to_bytes(2, "big") \
            + fragment.to_bytes(2, "big") + bytes([64, protocol, 0, 0]) + layer.source + layer.destination \
            + layer.options
    if isinstance(layer, IPv6):
        next_header = layer.next_header
        if next_header is None:
            next_header = PROTO_TCP if isinstance(following, TCP) else PROTO_UDP
        return bytearray([0x60, 0, 0, 0, 0, 0, next_header, 64]) + layer.source + layer.destination
    if isinstance(layer, UDP):
        return bytearray(layer.source_port.to_bytes(2, "big") + layer.destination_port.to_bytes(2, "big")
                         + bytes(4))
    if isinstance(layer, TCP):
        assert len(layer.options) % 4 == 0
        data_offset = layer.data_offset if layer.data_offset is not None else 5 + len(layer.options) // 4
        return bytearray(layer.source_port.to_bytes(2, "big") + layer.destination_port.to_bytes(2, "big")
                         + layer.sequence.to_bytes(4, "big") + bytes(4)
                         + bytes([data_offset << 4, 0x18]) + (0x2000).to_bytes(2, "big") + bytes(2)
                         + layer.urgent.to_bytes(2, "big") + layer.options)
    if isinstance(layer, VXLAN):
        return bytearray([0x08, 0, 0, 0]) + layer.vni.to_bytes(3, "big") + bytes(1)
    if isinstance(layer, Geneve):
        assert len(layer.options) % 4 == 0
        return bytearray([layer.version << 6 | len(layer.options) // 4, 0]) + layer.protocol.to_bytes(2, "big") \
            + bytes([0x00, 0x00, 0x42, 0x00]) + layer.options
    raise TypeError(layer)


def build(layers, length, seed=1, trailer=0, tune=None):
    """Frame of length bytes: the headers of layers, then payload bytes, then trailer bytes of padding that no
    IP length counts. Lengths and checksums are filled from the inside out. tune, when given, is a byte
    offset whose two bytes are chosen so that the outermost UDP checksum comes out as 0xFFFF."""
    frame = bytearray()
    starts = []
    for index, layer in enumerate(layers):
        following = layers[index + 1] if index + 1 < len(layers) else None
        starts.append(len(frame))
        frame += _header_bytes(layer, following)
    if len(frame) > length:
        raise ValueError("headers longer than the frame")
    frame += payload(seed, len(frame), length)
    end = length - trailer
    _fill(frame, layers, starts, end)
    if tune is not None:
        frame[tune:tune + 2] = bytes(2)
        _fill(frame, layers, starts, end)
        outer = _outer_udp(layers, starts)
        if outer is not None and be16_of(frame, starts[outer] + 6) != 0xFFFF:
            # The checksum field holds c over sum s; adding word w = c gives a sum of 0xFFFF, so 0x0000.
            current = be16_of(frame, starts[outer] + 6)
            word = current if (tune - starts[outer]) % 2 == 0 else ((current & 0xFF) << 8) | (current >> 8)
            frame[tune:tune + 2] = word.to_bytes(2, "big")
            _fill(frame, layers, starts, end)
    return bytes(frame)


def be16_of(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def _outer_udp(layers, starts):
    for index, layer in enumerate(layers):
        if isinstance(layer, UDP):
            return index
    return None


def _fill(frame, layers, starts, end):
    # LENGTHS
    for index, layer in enumerate(layers):
        start = starts[index]
        if isinstance(layer, Ethernet) and layer.length_field:
            offset = 12 + 4 * len(layer.vlans)
            frame[offset:offset + 2] = (end - offset - 2).to_bytes(2, "big")
        elif isinstance(layer, IPv4):
            value = layer.total_length if layer.total_length is not None else end - start
            frame[start + 2:start + 4] = value.to_bytes(2, "big")
        elif isinstance(layer, IPv6):
            value = layer.payload_length if layer.payload_length is not None else end - start - 40
            frame[start + 4:start + 6] = value.to_bytes(2, "big")
        elif isinstance(layer, UDP):
            value = layer.length if layer.length is not None else end - start
            frame[start + 4:start + 6] = value.to_bytes(2, "big")

    # CHECKSUMS, INNER FIRST
    for index in reversed(range(len(layers))):
        layer, start = layers[index], starts[index]
        if isinstance(layer, IPv4):
            size = 4 * (frame[start] & 0x0F)
            frame[start + 10:start + 12] = bytes(2)
            frame[start + 10:start + 12] = checksum(frame[start:start + size]).to_bytes(2, "big")
        elif isinstance(layer, (UDP, TCP)):
            ip_index = max(i for i in range(index) if isinstance(layers[i], (IPv4, IPv6)))
            ip, ip_start = layers[ip_index], starts[ip_index]
            offset = start + (6 if isinstance(layer, UDP) else 16)
            frame[offset:offset + 2] = bytes(2)
            if isinstance(layer, UDP):
                if layer.zero_checksum:
                    continue
                size = be16_of(frame, start + 4)
                protocol = PROTO_UDP
            else:
                if isinstance(ip, IPv4):
                    size = ip_start + be16_of(frame, ip_start + 2) - start
                else:
                    size = ip_start + 40 + be16_of(frame, ip_start + 4) - start
                protocol = PROTO_TCP
            covered = bytes(frame[start:start + size])
            covered += bytes(size - len(covered))
            if isinstance(ip, IPv4):
                pseudo = frame[ip_start + 12:ip_start + 20] + bytes([0, protocol]) + size.to_bytes(2, "big")
            else:
                pseudo = frame[ip_start + 8:ip_start + 40] + size.to_bytes(4, "big") + bytes([0, 0, 0, protocol])
            value = checksum(covered, ones_sum(pseudo))
            if isinstance(layer, UDP) and value == 0:
                value = 0xFFFF
            frame[offset:offset + 2] = value.to_bytes(2, "big")


# COMMON STACKS

def udp_ipv4(**udp):
    return [Ethernet(), IPv4(), UDP(**udp)]


def tcp_ipv4(options=b"", ip_options=b""):
    return [Ethernet(), IPv4(options=ip_options), TCP(options=options)]


def vxlan_ipv4(inner_tcp=False, zero_checksum=False):
    return [Ethernet(), IPv4(), UDP(destination_port=PORT_VXLAN, zero_checksum=zero_checksum), VXLAN(),
            Ethernet(), IPv4(source=bytes([192, 168, 0, 1]), destination=bytes([192, 168, 0, 2])),
            TCP() if inner_tcp else UDP()]


def geneve_ipv6(options=b"", inner_vlan=False, inner_ipv6=False, inner_tcp=False, zero_checksum=False):
    inner_ip = IPv6(source=bytes(15) + b"\x05", destination=bytes(15) + b"\x06") if inner_ipv6 else IPv4()
    return [Ethernet(), IPv6(), UDP(destination_port=PORT_GENEVE, zero_checksum=zero_checksum),
            Geneve(options=options), Ethernet(vlans=[0x8100] if inner_vlan else []), inner_ip,
            TCP() if inner_tcp else UDP()]
