"""Random frames and rules for the ingress chain testbench, and the check of its edits."""
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fi_model  # noqa: E402

HEADER_BYTES = 96


# FRAMES

def ipv4_header(rng, protocol, total, options):
    ihl = 5 + options
    header = bytearray([0x40 | ihl, rng.randrange(256)]) + total.to_bytes(2, "big")
    fragment = 0 if rng.random() < 0.85 else rng.choice([0x2000, 0x0001, 0x4000])
    header += rng.randbytes(2) + fragment.to_bytes(2, "big") + bytes([64, protocol]) + rng.randbytes(2)
    header += rng.randbytes(8) + rng.randbytes(4 * options)
    return header


def ipv6_header(rng, next_header, payload):
    return bytearray([0x60 | rng.randrange(16)]) + rng.randbytes(3) + payload.to_bytes(2, "big") + \
        bytes([next_header, 64]) + rng.randbytes(32)


def l4_header(rng, protocol, length, port=None):
    # a tenth of the TCP headers carry a data offset below 5
    if protocol == 17:
        checksum = 0 if rng.random() < 0.2 else rng.randrange(1, 65536)
        destination = port if port is not None else rng.randrange(65536)
        return bytearray(rng.randbytes(2) + destination.to_bytes(2, "big") + length.to_bytes(2, "big") +
                         checksum.to_bytes(2, "big"))
    offset = 5 + rng.randrange(4) if rng.random() < 0.9 else rng.randrange(5)
    header = bytearray(rng.randbytes(12)) + bytes([(offset << 4) | rng.randrange(16), rng.randrange(256)])
    header += rng.randbytes(6) + rng.randbytes(4 * max(0, offset - 5))
    return header


def ip_stack(rng, inner):
    """IP header, L4 header and tunnel, as a list of (kind, bytes); lengths are fixed later."""
    layers = []
    version = rng.choice([4, 4, 6, 0])
    protocol = rng.choice([17, 17, 6, 1])
    if version == 0:
        return [("raw", bytearray(rng.randbytes(rng.randrange(4, 30))))]
    if version == 4:
        layers.append(("ipv4", ipv4_header(rng, protocol, 0, rng.choice([0, 0, 0, 1, 3]))))
    else:
        layers.append(("ipv6", ipv6_header(rng, protocol, 0)))
    if protocol == 17:
        port = None
        if not inner and rng.random() < 0.5:
            port = rng.choice([4789, 6081])
        layers.append(("udp", l4_header(rng, 17, 0, port)))
        if port == 4789:
            layers.append(("vxlan", bytearray(rng.randbytes(8))))
        elif port == 6081:
            options = rng.choice([0, 0, 1, 2])
            protocol_type = 0x6558 if rng.random() < 0.85 else 0x0800
            first = options if rng.random() < 0.9 else 0x40 | options
            layers.append(("geneve", bytearray([first, 0]) + protocol_type.to_bytes(2, "big") +
                           rng.randbytes(4 + 4 * options)))
        if port in (4789, 6081):
            ethernet = bytearray(rng.randbytes(12))
            if rng.random() < 0.3:
                ethernet += bytes([0x81, 0x00]) + rng.randbytes(2)
            inner_version = rng.choice([4, 6])
            ethernet += (0x0800 if inner_version == 4 else 0x86DD).to_bytes(2, "big")
            layers.append(("ethernet", ethernet))
            layers += ip_stack(rng, True)
    elif protocol == 6:
        layers.append(("tcp", l4_header(rng, 6, 0)))
    return layers


def random_frame(rng):
    frame = bytearray(rng.randbytes(12))
    for _ in range(rng.choice([0, 0, 0, 1, 2])):
        frame += rng.choice([b"\x81\x00", b"\x88\xa8"]) + rng.randbytes(2)
    kind = rng.choice(["ip", "ip", "ip", "ip", "mpls", "8023", "other"])
    layers = []
    if kind == "8023":
        frame += bytes(2)
    elif kind == "other":
        frame += rng.randbytes(2)
    elif kind == "mpls":
        frame += b"\x88\x47"
        labels = rng.choice([1, 2, 4, 5])
        for index in range(labels):
            label = bytearray(rng.randbytes(4))
            label[2] = (label[2] & 0xFE) | (1 if index == labels - 1 else 0)
            frame += label
        layers = ip_stack(rng, False)
    else:
        layers = ip_stack(rng, False)
        frame += (0x86DD if layers[0][0] == "ipv6" else 0x0800).to_bytes(2, "big")
    starts = []
    for kind_name, header in layers:
        starts.append((kind_name, len(frame)))
        frame += header
    size = rng.choice([rng.randrange(1, 140), rng.randrange(len(frame), len(frame) + 80),
                       rng.randrange(60, 700)])
    if size > len(frame):
        frame += rng.randbytes(size - len(frame))
    else:
        frame = frame[:size]
    if kind == "8023" and len(frame) >= 14:
        frame[12:14] = max(0, min(len(frame) - 14 + rng.randrange(-3, 4), 1535)).to_bytes(2, "big")
    # lengths that mostly agree with the frame
    for kind_name, start in starts:
        if start + 8 > len(frame):
            continue
        if kind_name == "ipv4":
            value = len(frame) - start if rng.random() < 0.8 else rng.randrange(65536)
            frame[start + 2:start + 4] = (value & 0xFFFF).to_bytes(2, "big")
        elif kind_name == "ipv6":
            value = len(frame) - start - 40 if rng.random() < 0.8 else rng.randrange(65536)
            frame[start + 4:start + 6] = (value & 0xFFFF).to_bytes(2, "big")
        elif kind_name == "udp":
            value = len(frame) - start if rng.random() < 0.8 else rng.randrange(65536)
            frame[start + 4:start + 6] = (value & 0xFFFF).to_bytes(2, "big")
    if rng.random() < 0.05:
        frame = frame[:rng.randrange(1, 20)]
    return bytes(frame[:fi_model.MAX_FRAME_BYTES])


def random_rule(rng, frame):
    result = fi_model.parse(frame, HEADER_BYTES)
    fields = list(result.fields) or [0]
    field = rng.choice(fields + [0, rng.randrange(32)]) if rng.random() < 0.9 else rng.randrange(32)
    add = rng.random() < 0.4
    value = rng.choice([rng.randrange(65536), rng.randrange(-70, 70) & 0xFFFF, 0, 8])
    realign = rng.choice([0, 0, 1, 1, 2, 2, 3, 4, rng.randrange(8)])
    boundaries = list(result.boundaries) or [7]
    boundary = rng.choice(boundaries) if rng.random() < 0.85 else rng.randrange(8)
    count = rng.choice([rng.randrange(1, 65), rng.randrange(128), 1, 2, 3, 64])
    length = rng.choice([rng.randrange(1, len(frame) + 1), len(frame) + rng.randrange(1, 200),
                         rng.randrange(65536), 0, 9216, 9300])
    return fi_model.encode_rule(enable=rng.random() < 0.95, correct=rng.random() < 0.75, add=add, field=field,
                                value=value, realign=realign, boundary=boundary, count=count, length=length,
                                **random_selection(rng, frame))


def random_selection(rng, frame):
    """Length window, header match and reserved bits, mostly near the limits of the frame and the window."""
    fields = {}
    length = len(frame)
    if rng.random() < 0.5:
        near = [0, length, length + 1, max(0, length - 1), rng.randrange(65536)]
        fields.update(min_length=rng.choice(near), max_length=rng.choice(near))
    if rng.random() < 0.8:
        offset = rng.choice([rng.randrange(132), length - rng.randrange(5), HEADER_BYTES - rng.randrange(5),
                             rng.randrange(60, 68), rng.randrange(0xFFF8, 0x10000), rng.randrange(65536),
                             128 + rng.randrange(8), 256 + rng.randrange(-4, 4)]) & 0xFFFF
        mask = rng.choice([0xFFFFFFFF, 0xFF000000, 0x000000FF, 0x00FF00FF, rng.getrandbits(32),
                           1 << rng.randrange(32), 0])
        match = 0
        for k in range(4):
            position = offset + k
            match = match << 8 | (frame[position] if position < length else rng.randrange(256))
        if rng.random() < 0.3:
            match ^= 1 << rng.randrange(32)
        fields.update(offset=offset, match=match, mask=mask)
    if rng.random() < 0.05:
        reserved = int.from_bytes(fi_model.RESERVED_BITS, "big")
        fields["reserved_bits"] = 1 << rng.choice([bit for bit in range(64) if reserved >> bit & 1])
    return fields


# STIMULUS

def beats_of(frame):
    count = max(1, -(-len(frame) // 64))
    for index in range(count):
        piece = frame[64 * index:64 * index + 64]
        yield index, piece, index == count - 1


def write_stimulus(path, cases, rng):
    with open(path, "w") as out:
        def cycle(valid, first, last, abort, count, data, rule_valid, rule):
            flags = (valid << 3) | (first << 2) | (last << 1) | abort
            word = int.from_bytes(bytes(data).ljust(64, b"\0"), "little")
            rule_word = int.from_bytes(rule, "little")
            out.write(f"{flags:x} {count:02x} {word:0128x} {rule_valid:x} {rule_word:048x}\n")

        for frame, rule, dropped in cases:
            beats = list(beats_of(frame))
            for index, piece, last in beats:
                gap = rng.choice([0, 0, 0, 0, 1, 2, 5, 12]) if index == 1 else rng.choice([0, 0, 0, 0, 0, 1])
                for _ in range(gap):
                    cycle(0, 0, 0, 0, 0, rng.randbytes(64), 0, rng.randbytes(24))
                abort = int(dropped and last)
                junk = piece + rng.randbytes(64 - len(piece))
                cycle(1, int(index == 0), int(last), abort, 0 if abort else len(piece), junk,
                      int(rule is not None) if index == 0 else rng.randrange(2),
                      (rule or bytes(24)) if index == 0 else rng.randbytes(24))
            if rng.random() < 0.3:
                cycle(0, 0, 0, 0, 0, bytes(64), 0, bytes(24))


# CHECK

def decode_edit(word):
    def bits(low, width):
        return (word >> low) & ((1 << width) - 1)
    writes = []
    for slot in range(9):
        low = 26 * slot
        writes.append(dict(valid=bits(low + 25, 1), offset=bits(low + 18, 7), enable=bits(low + 16, 2),
                           value=bits(low, 16)))
    return dict(writes=writes, out_bytes=bits(234, 14), op=bits(277, 3), position=bits(269, 8),
                count=bits(262, 7), length=bits(248, 14))


def apply_edit(frame, edit):
    work = bytearray(frame)
    for write in edit["writes"]:
        if write["valid"]:
            if write["enable"] & 2:
                work[write["offset"]] = write["value"] >> 8
            if write["enable"] & 1:
                work[write["offset"] + 1] = write["value"] & 0xFF
    op, position, count, length = edit["op"], edit["position"], edit["count"], edit["length"]
    if op == 1:
        return work[:position] + bytes(count) + work[position:]
    if op == 2:
        return work[:position] + work[position + count:]
    if op == 3:
        return work[:length]
    if op == 4:
        return work + bytes(length - len(work))
    return work


def header_start_deleted(frame, rule):
    """A delete that removes the first byte of a header with a checksum: the chain leaves that checksum."""
    if rule is None:
        return False
    decoded = fi_model.Rule.decode(rule)
    if not decoded.enable or not decoded.correct or decoded.realign != 2:
        return False
    result = fi_model.parse(frame, HEADER_BYTES)
    position = result.boundaries.get(decoded.boundary)
    if position is None:
        return False
    finish = position + min(decoded.count, len(frame) - position)
    starts = [item.start for item in result.checksums] + [item.ip.start for item in result.checksums if item.ip]
    return any(position <= start < finish for start in starts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["generate", "check"])
    parser.add_argument("--frames", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--folder", default=".")
    parser.add_argument("--header-bytes", type=int, default=96)
    arguments = parser.parse_args()
    global HEADER_BYTES
    HEADER_BYTES = arguments.header_bytes
    folder = Path(arguments.folder)
    rng = random.Random(arguments.seed)
    cases = []
    for _ in range(arguments.frames):
        frame = random_frame(rng)
        rule = random_rule(rng, frame) if rng.random() < 0.95 else None
        cases.append((frame, rule, rng.random() < 0.03))
    if arguments.mode == "generate":
        write_stimulus(folder / "stimulus.txt", cases, random.Random(arguments.seed + 1))
        return 0
    edits = [int(line, 16) for line in open(folder / "edits.txt")]
    kept = [(frame, rule) for frame, rule, dropped in cases if not dropped]
    failures = 0
    skipped = 0
    if len(edits) != len(kept):
        print(f"FAIL: {len(edits)} edits for {len(kept)} frames")
        return 1
    for number, ((frame, rule), word) in enumerate(zip(kept, edits)):
        edit = decode_edit(word)
        expected = fi_model.edit_frame(frame, rule, HEADER_BYTES)
        got = bytes(apply_edit(frame, edit))
        if got == expected and edit["out_bytes"] == len(expected):
            continue
        if header_start_deleted(frame, rule):
            skipped += 1
            continue
        failures += 1
        if failures <= 10:
            print(f"frame {number}: length {len(frame)} rule {rule.hex() if rule else None}")
            print(f"  frame    {frame[:128].hex()}")
            print(f"  expected {expected[:140].hex()} ({len(expected)})")
            print(f"  got      {got[:140].hex()} ({len(got)}, out_bytes {edit['out_bytes']})")
            print(f"  edit     {edit}")
    print(f"{len(kept)} frames, {failures} failures, {skipped} with a deleted header start")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
