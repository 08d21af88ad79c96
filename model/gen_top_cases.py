# ----------------------------------------------------------------------
# gen_top_cases.py
# Packet sets and expected frames for the top testbench
# ----------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frag_model as model

SLICES = 8
OUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "top")
COMMAND = "python3 model/gen_top_cases.py"

# Packet record bit positions, mirrored in the testbench
#   31:0 first input word, 47:32 input words, 51:48 last bytes, 55:52 slice,
#   56 cut, 57 outer IPv6, 58 dropped, 60:59 cause, 127:64 descriptor,
#   159:128 first frame, 175:160 frames, 183:176 outer offset, 191:184 outer header length
# Frame record bit positions
#   31:0 first expected word, 47:32 words, 51:48 last bytes, 52 last fragment

SET_CODES = {
    "workload": 1,
    "merge":    2,
    "ids":      3,
    "idwrite":  4,
    "regs":     5,
    "alert":    6,
    "reset":    7,
    "counters": 8,
    "jumbo":    9,
}


# ----------------------------------------------------------------------
# Frame building
# ----------------------------------------------------------------------

def ipv4_header(total_length, protocol, options, dont_fragment, rng):
    words = 5 + len(options) // 4
    header = bytearray(20)
    header[0] = 0x40 | words
    header[1] = rng.randrange(256)
    model.put16(header, 2, total_length)
    model.put16(header, 4, rng.randrange(1 << 16))
    header[6] = 0x40 if dont_fragment else 0x00
    header[8] = 64
    header[9] = protocol
    header[12:20] = bytes(rng.randrange(256) for _ in range(8))
    header += options
    model.put16(header, 10, model.checksum(bytes(header)))
    return header


def ipv6_header(payload_length, next_header, rng):
    header = bytearray(40)
    header[0] = 0x60
    header[1] = rng.randrange(256)
    model.put16(header, 4, payload_length)
    header[6] = next_header
    header[7] = 64
    header[8:40] = bytes(rng.randrange(256) for _ in range(32))
    return header


def link_header(offset, set_code, index, slice_index):
    if offset == 0:
        return bytearray()
    header = bytearray(offset)
    header[0:6] = bytes([0x00, 0x1B, 0x21, 0x0A, 0x0B, 0x0C])
    header[6:12] = bytes([0x02, set_code, index >> 8, index & 0xFF, slice_index, 0x5A])
    if offset == 14:
        header[12:14] = b"\x08\x00"
    else:
        header[12:offset] = bytes((0x81 + step) & 0xFF for step in range(offset - 12))
    return header


def build_packet(rng, set_code, index, slice_index, frame_length, outer_ipv6=0, offset=14,
                 options=b"", l4_kind=model.L4_UDP, inner_ipv6=0, mtu=1500, dest=0,
                 dont_fragment=False):
    """Builds a well-formed tunnel frame of frame_length bytes and its descriptor."""
    link = link_header(offset, set_code, index, slice_index)
    outer_length = 40 if outer_ipv6 else 20 + len(options)
    inner_l3 = offset + outer_length + 8
    inner_l4 = inner_l3 + (40 if inner_ipv6 else 20)
    body_length = frame_length - offset - outer_length
    if outer_ipv6:
        outer = ipv6_header(body_length, 17, rng)
    else:
        outer = ipv4_header(frame_length - offset, 17, options, dont_fragment, rng)
    body = bytearray(rng.randrange(256) for _ in range(body_length))
    if l4_kind != model.L4_NONE and body_length >= inner_l4 - offset - outer_length + 20:
        inner_start = inner_l3 - offset - outer_length
        inner_header_length = 40 if inner_ipv6 else 20
        inner_total = frame_length - inner_l3
        if inner_ipv6:
            inner = ipv6_header(inner_total - 40, 6 if l4_kind == model.L4_TCP else 17, rng)
        else:
            inner = ipv4_header(inner_total, 6 if l4_kind == model.L4_TCP else 17, b"", False, rng)
        body[inner_start:inner_start + inner_header_length] = inner
    else:
        l4_kind = model.L4_NONE
        inner_l3 = 0
        inner_l4 = 0
        inner_ipv6 = 0
    frame = bytes(link + outer + body)
    assert len(frame) == frame_length
    desc = model.Descriptor(outer_l3_off=offset, outer_ipv6=outer_ipv6, inner_l3_off=inner_l3,
                            inner_l4_off=inner_l4, inner_ipv6=inner_ipv6, l4_kind=l4_kind,
                            dest=dest, mtu=mtu)
    return frame, desc.encode()


# ----------------------------------------------------------------------
# Packet set
# ----------------------------------------------------------------------

class PacketSet:
    def __init__(self, name, seed):
        self.name = name
        self.code = SET_CODES[name]
        self.rng = random.Random(seed)
        self.words = []
        self.packets = []
        self.frames = []
        self.expect = []

    def add(self, slice_index, frame, desc_value, garbage=False):
        result = model.process(frame, desc_value, 0)
        desc = model.Descriptor.decode(desc_value)
        words = model.frame_words(frame)
        first_word = len(self.words)
        for position, (data, valid, last) in enumerate(words):
            if last and valid and garbage:
                mask = (1 << (8 * valid)) - 1
                data |= self.rng.getrandbits(128) & ~mask
            self.words.append(data)
        last_bytes = words[-1][1]

        first_frame = len(self.frames)
        for number, out_frame in enumerate(result.frames):
            out_words = model.frame_words(out_frame)
            self.frames.append((len(self.expect), len(out_words), out_words[-1][1],
                                number == len(result.frames) - 1))
            self.expect.extend(data for data, _, _ in out_words)

        header_length = model.outer_header_length(frame, desc) or 0
        cause = result.cause if result.dropped else 0
        record = first_word
        record |= len(words) << 32
        record |= last_bytes << 48
        record |= slice_index << 52
        record |= int(result.cut) << 56
        record |= desc.outer_ipv6 << 57
        record |= int(result.dropped) << 58
        record |= cause << 59
        record |= desc_value << 64
        record |= first_frame << 128
        record |= len(result.frames) << 160
        record |= desc.outer_l3_off << 176
        record |= (header_length & 0xFF) << 184
        self.packets.append(record)
        return result

    def write(self):
        os.makedirs(OUT_DIR, exist_ok=True)
        tables = [
            ("words", 32, self.words),
            ("packets", 64, self.packets),
            ("frames", 16, [start | (count << 32) | (valid << 48) | (int(last) << 52)
                            for start, count, valid, last in self.frames]),
            ("expect", 32, self.expect),
        ]
        for table, digits, values in tables:
            path = os.path.join(OUT_DIR, f"{self.name}_{table}.hex")
            with open(path, "w") as handle:
                handle.write(f"// Generated by {COMMAND}, do not edit\n")
                handle.write(f"// Set {self.name}, table {table}, {len(values)} entries\n")
                for value in values:
                    handle.write(f"{value:0{digits}x}\n")


# ----------------------------------------------------------------------
# Sets
# ----------------------------------------------------------------------

def workload_set():
    packets = PacketSet("workload", 101)
    rng = packets.rng
    # Every slice cuts IPv4 packets at an MTU of 1,500; the bench sends them
    # several times over, so the slices stay busy for thousands of cycles
    for slice_index in range(SLICES):
        for number in range(3):
            length = rng.randrange(6000, 9015)
            kind = rng.choice([model.L4_NONE, model.L4_TCP, model.L4_UDP])
            frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, length,
                                       l4_kind=kind, mtu=1500, dest=slice_index)
            result = packets.add(slice_index, frame, desc, garbage=True)
            assert result.cut and max(len(f) for f in result.frames) <= 1514
    return packets


def merge_set():
    packets = PacketSet("merge", 202)
    rng = packets.rng
    for slice_index in range(SLICES):
        for number in range(16):
            # Every residue of the frame length modulo 64 passes each port
            residue = ((slice_index % 4) * 16 + number) % 64
            length = max(64 * rng.randrange(1, 10) + residue, 90)
            outer_ipv6 = rng.randrange(4) == 0
            offset = rng.choice([14, 14, 18, 22])
            kind = rng.choice([model.L4_NONE, model.L4_TCP, model.L4_UDP])
            frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, length,
                                       outer_ipv6=outer_ipv6, offset=offset, l4_kind=kind,
                                       mtu=9216, dest=rng.randrange(32))
            packets.add(slice_index, frame, desc, garbage=True)
        # Then the shortest frames: one row each, and one word in a last row
        for length in SHORT_LENGTHS:
            short_packet(packets, slice_index, length, rng)
    return packets


# Frame lengths of 2 to 9 words: 20 bytes is the shortest frame a slice can
# send (an IPv4 header alone), 65 to 80 bytes leave one word in the last row
SHORT_LENGTHS = [20, 34, 48, 64, 65, 20, 80, 129, 30, 72]


def short_packet(packets, slice_index, length, rng, garbage=True):
    offset = 0 if length < 34 else 14
    frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, length,
                               offset=offset, l4_kind=model.L4_NONE, mtu=1500,
                               dest=rng.randrange(32))
    result = packets.add(slice_index, frame, desc, garbage=garbage)
    assert not result.dropped and len(result.frames) == 1
    return result


def cut_shape(rng, small=False, variant=None):
    """Outer version, link header, options, MTU and length of a packet that needs a cut."""
    if variant is None:
        variant = rng.randrange(6)
    outer_ipv6 = variant in (2, 4)
    offset = [14, 14, 14, 32, 18, 18][variant]
    options = b""
    if variant in (1, 5):
        options = bytes([0x01] * (4 * rng.randrange(1, 4)))
    if small:
        mtu = 1280 if outer_ipv6 else 576
        length = offset + mtu + rng.randrange(1, 40)
    else:
        mtu = rng.randrange(1280, 2000) if outer_ipv6 else rng.randrange(576, 1600)
        length = offset + mtu + rng.randrange(1, 2 * mtu)
    return outer_ipv6, offset, options, mtu, length


def cut_packet(packets, slice_index, dest, rng, small=False, shape=None):
    outer_ipv6, offset, options, mtu, length = shape or cut_shape(rng, small)
    kind = rng.choice([model.L4_NONE, model.L4_TCP, model.L4_UDP])
    frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, length,
                               outer_ipv6=outer_ipv6, offset=offset, options=options, l4_kind=kind,
                               inner_ipv6=rng.randrange(2), mtu=mtu, dest=dest)
    result = packets.add(slice_index, frame, desc, garbage=True)
    assert result.cut and not result.dropped
    return result


def ids_set():
    packets = PacketSet("ids", 303)
    for slice_index in range(SLICES):
        for number in range(6):
            shape = cut_shape(packets.rng, variant=(number + slice_index) % 6)
            cut_packet(packets, slice_index, 9, packets.rng, shape=shape)
    return packets


def idwrite_set():
    packets = PacketSet("idwrite", 404)
    # Every slice gets a packet of the same shape in a round, so all request at once
    for round_index in range(16):
        shape = cut_shape(packets.rng, small=True)
        for slice_index in range(SLICES):
            cut_packet(packets, slice_index, 17, packets.rng, shape=shape)
    return packets


def malformed_packets(packets, slice_index, rng):
    """One packet for each row of the malformed table, spread over the slices."""
    cases = []
    frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 300)
    cases.append((frame, desc | (1 << 7)))
    frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 300)
    cases.append((frame, (desc & ~0x3F) | 15))
    frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 700, mtu=500)
    cases.append((frame, desc))
    frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 300, outer_ipv6=1)
    cases.append((frame, desc & ~(1 << 6)))
    frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 300)
    broken = bytearray(frame)
    broken[14] = 0x44
    cases.append((bytes(broken), desc))
    frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 300)
    cases.append((frame[:-3], desc))
    frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 300)
    broken = bytearray(frame)
    broken[14 + 6] |= 0x20
    cases.append((bytes(broken), desc))
    frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 300,
                               l4_kind=model.L4_TCP)
    decoded = model.Descriptor.decode(desc)
    decoded.inner_l4_off = decoded.inner_l3_off + 10
    cases.append((frame, decoded.encode()))
    frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 300,
                               l4_kind=model.L4_TCP)
    decoded = model.Descriptor.decode(desc)
    decoded.inner_l4_off = 290
    decoded.inner_l3_off = 200
    cases.append((frame, decoded.encode()))
    return cases


def regs_set():
    packets = PacketSet("regs", 505)
    rng = packets.rng
    for slice_index in range(SLICES):
        # Every slice sees every drop cause; the counts differ from slice to slice
        cases = malformed_packets(packets, slice_index, rng)
        plan = []
        plan += ["good"] * (slice_index % 3 + 1)
        plan += ["cut"] * (slice_index % 2 + 1)
        plan += [("bad", row) for row in range(len(cases))]
        plan += [("bad", row) for row in range(slice_index % 4)]
        plan += ["dont_fragment", "too_long"]
        rng.shuffle(plan)
        for kind in plan:
            index = len(packets.packets)
            if kind == "good":
                frame, desc = build_packet(rng, packets.code, index, slice_index, rng.randrange(80, 1500),
                                           l4_kind=model.L4_TCP, mtu=1500, dest=3)
                result = packets.add(slice_index, frame, desc)
            elif kind == "cut":
                frame, desc = build_packet(rng, packets.code, index, slice_index, 2100, mtu=1000, dest=3)
                result = packets.add(slice_index, frame, desc)
            elif kind == "dont_fragment":
                frame, desc = build_packet(rng, packets.code, index, slice_index, 1600, mtu=1000,
                                           dest=3, dont_fragment=True)
                result = packets.add(slice_index, frame, desc)
                assert result.cause == model.CAUSE_DONT_FRAGMENT
            elif kind == "too_long":
                frame, desc = build_packet(rng, packets.code, index, slice_index, 16 * 1024 + 40,
                                           mtu=9216, l4_kind=model.L4_NONE)
                result = packets.add(slice_index, frame, desc)
                assert result.cause == model.CAUSE_TOO_LONG
            else:
                frame, desc = cases[kind[1]]
                result = packets.add(slice_index, frame, desc)
                assert result.cause == model.CAUSE_MALFORMED

        # Last two of each slice: a 4-word good packet and a 4-word malformed one,
        # sent hundreds of times to carry the status counters past a byte
        frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 64,
                                   l4_kind=model.L4_NONE, mtu=1500, dest=3)
        packets.add(slice_index, frame, desc)
        result = packets.add(slice_index, frame, desc | (1 << 7))
        assert result.cause == model.CAUSE_MALFORMED
    return packets


def alert_set():
    packets = PacketSet("alert", 606)
    for slice_index in range(SLICES):
        for length in (6014, 600):
            frame, desc = build_packet(packets.rng, packets.code, len(packets.packets), slice_index,
                                       length, mtu=9216, dest=slice_index)
            packets.add(slice_index, frame, desc)
    return packets


def reset_set():
    packets = PacketSet("reset", 707)
    rng = packets.rng
    for slice_index in range(SLICES):
        for number in range(8):
            if number % 3 == 2:
                cut_packet(packets, slice_index, rng.randrange(4), rng)
            else:
                frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index,
                                           rng.randrange(64, 700), outer_ipv6=rng.randrange(2),
                                           mtu=1500, dest=rng.randrange(4))
                packets.add(slice_index, frame, desc)
    return packets


def counters_set():
    packets = PacketSet("counters", 808)
    rng = packets.rng
    # For each slice the shortest frame (two words) and a one-word packet,
    # which is malformed (shorter than its IPv4 header)
    for slice_index in range(SLICES):
        short_packet(packets, slice_index, 20, rng)
        frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 20,
                                   offset=0, l4_kind=model.L4_NONE, mtu=1500, dest=3)
        result = packets.add(slice_index, frame[:16], desc)
        assert result.dropped and result.cause == model.CAUSE_MALFORMED
    return packets


def jumbo_set():
    packets = PacketSet("jumbo", 909)
    rng = packets.rng
    # For each slice the 9,000-byte IPv4 packet behind a 14-byte header, cut
    # at an MTU of 1,500 (seven fragments, 579 words), then the same length
    # uncut at an MTU of 9,216 (a 9,014-byte frame, longer than a frame buffer)
    for slice_index in range(SLICES):
        frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 9014,
                                   l4_kind=model.L4_UDP, mtu=1500, dest=slice_index)
        result = packets.add(slice_index, frame, desc)
        assert result.cut and len(result.frames) == 7
        assert sum(len(model.frame_words(f)) for f in result.frames) == 579
        frame, desc = build_packet(rng, packets.code, len(packets.packets), slice_index, 9014,
                                   l4_kind=model.L4_TCP, mtu=9216, dest=slice_index)
        result = packets.add(slice_index, frame, desc, garbage=True)
        assert not result.cut and len(result.frames[0]) == 9014
    return packets


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    for make in (workload_set, merge_set, ids_set, idwrite_set, regs_set, alert_set, reset_set,
                 counters_set, jumbo_set):
        packets = make()
        packets.write()
        print(f"{packets.name}: {len(packets.packets)} packets, {len(packets.words)} words in, "
              f"{len(packets.frames)} frames, {len(packets.expect)} words out")


if __name__ == "__main__":
    main()
