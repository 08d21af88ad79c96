#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_slice_cases.py
# Writes the slice testbench's stimulus and expected frames
# ----------------------------------------------------------------------

import argparse
import random
from dataclasses import dataclass
from pathlib import Path

import frag_model as model
from frag_model import Descriptor, put16, put32

COMMAND = "python3 model/gen_slice_cases.py"
DEFAULT_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases" / "slice"

PACKETS_MAX = 256
WORDS_MAX = 16384

KIND_UNCUT = 0
KIND_CUT = 1
KIND_DROP = 2

FLAG_IN_RATE = 1
FLAG_OUT_RATE = 2
FLAG_JUMBO = 4


# ----------------------------------------------------------------------
# Packet builder
# ----------------------------------------------------------------------

@dataclass
class Packet:
    frame: bytes
    desc: Descriptor
    flags: int = 0
    note: str = ""


def ipv4_header(total_length, protocol, rng, options=0, flags=0, identification=None):
    header = bytearray(20 + 4 * options)
    header[0] = 0x40 | (5 + options)
    header[1] = rng.randrange(256)
    put16(header, 2, total_length)
    put16(header, 4, rng.randrange(65536) if identification is None else identification)
    put16(header, 6, flags)
    header[8] = rng.randrange(1, 256)
    header[9] = protocol
    for index in range(12, len(header)):
        header[index] = rng.randrange(256)
    put16(header, 10, 0)
    put16(header, 10, model.checksum(bytes(header)))
    return header


def ipv6_header(payload_length, next_header, rng):
    header = bytearray(40)
    header[0] = 0x60 | rng.randrange(16)
    header[1] = rng.randrange(256)
    put16(header, 2, rng.randrange(65536))
    put16(header, 4, payload_length)
    header[6] = next_header
    header[7] = rng.randrange(1, 256)
    for index in range(8, 40):
        header[index] = rng.randrange(256)
    return header


def build(rng, *, link=14, outer6=False, options=0, tunnel=0, inner6=False, l4="tcp",
          size=None, payload=None, mtu=1500, dest=None, flags=0, extension=0):
    """Builds a frame of `size` bytes (or with `payload` inner payload bytes) and its descriptor."""
    l4_kind = {"tcp": model.L4_TCP, "udp": model.L4_UDP, None: model.L4_NONE}[l4]
    outer_length = 40 if outer6 else 20 + 4 * options
    inner_l3 = link + outer_length + extension + tunnel
    inner_length = 40 if inner6 else 20
    inner_l4 = inner_l3 + inner_length
    l4_length = {"tcp": 20, "udp": 8, None: 8}[l4]
    assert inner_l4 <= 255 or not l4, "inner offsets must fit the descriptor"
    fixed = inner_l4 + l4_length
    if payload is None:
        payload = size - fixed
    body = bytes(rng.randrange(256) for _ in range(payload))

    segment = bytearray(l4_length)
    for index in range(l4_length):
        segment[index] = rng.randrange(256)
    if l4 == "tcp":
        segment[12] = 0x50
    if l4 == "udp":
        put16(segment, 4, l4_length + payload)
    segment += body

    if inner6:
        inner = ipv6_header(len(segment), 6 if l4 == "tcp" else 17, rng)
    else:
        inner = ipv4_header(20 + len(segment), 6 if l4 == "tcp" else 17, rng)
    inner += segment

    gap = bytearray(rng.randrange(256) for _ in range(tunnel))
    if tunnel >= 8:
        put16(gap, 4, tunnel + len(inner))
    inner = gap + inner

    if extension:
        first = bytearray(rng.randrange(256) for _ in range(extension))
        first[0] = 41 if inner6 else 4
        first[1] = extension // 8 - 1
        inner = first + inner
        next_header = 0
    else:
        next_header = 41 if inner6 else 4

    if outer6:
        outer = ipv6_header(len(inner), next_header, rng)
    else:
        outer = ipv4_header(outer_length + len(inner), next_header, rng, options, flags)

    head = bytearray(rng.randrange(256) for _ in range(link))
    if link >= 14:
        put16(head, link - 2, 0x86DD if outer6 else 0x0800)
    frame = bytes(head + outer + inner)

    desc = Descriptor(outer_l3_off=link, outer_ipv6=int(outer6),
                      inner_l3_off=inner_l3 if l4 else 0, inner_l4_off=inner_l4 if l4 else 0,
                      inner_ipv6=int(inner6), l4_kind=l4_kind,
                      dest=rng.randrange(32) if dest is None else dest, mtu=mtu)
    return Packet(frame, desc)


def with_udp_zero(rng, **kwargs):
    """A UDP packet whose checksum sums to zero, so it must be sent as 0xFFFF."""
    packet = build(rng, l4="udp", **kwargs)
    frame = bytearray(packet.frame)
    desc = packet.desc
    end = desc.inner_l4_off + ((len(frame) - desc.inner_l4_off) // 2 - 1) * 2
    put16(frame, end, 0)
    value = model.inner_checksum(bytes(frame), desc)
    put16(frame, end, value)
    packet.frame = bytes(frame)
    assert model.inner_checksum(packet.frame, desc) == 0xFFFF
    return packet


def edit(packet, offset, value):
    frame = bytearray(packet.frame)
    frame[offset] = value
    packet.frame = bytes(frame)
    return packet


def refresh_outer_checksum(packet):
    frame = bytearray(packet.frame)
    offset = packet.desc.outer_l3_off
    length = 4 * (frame[offset] & 0x0F)
    put16(frame, offset + 10, 0)
    put16(frame, offset + 10, model.checksum(bytes(frame[offset:offset + length])))
    packet.frame = bytes(frame)
    return packet


# ----------------------------------------------------------------------
# Case sets
# ----------------------------------------------------------------------

def random_valid(rng, small=False):
    outer6 = rng.random() < 0.3
    mtu_min = model.MTU_MIN_IPV6 if outer6 else model.MTU_MIN_IPV4
    mtu = rng.choice([mtu_min, rng.randrange(mtu_min, 2000), rng.randrange(mtu_min, model.MTU_MAX + 1)])
    link = 2 * rng.randrange(17)
    options = 0 if outer6 else rng.choice([0, 0, rng.randrange(11)])
    inner6 = rng.random() < 0.4
    l4 = rng.choice(["tcp", "udp", None])
    fixed = link + (40 if outer6 else 20 + 4 * options) + (40 if inner6 else 20)
    tunnel = 2 * rng.randrange((255 - fixed) // 2 + 1) if rng.random() < 0.5 else 0
    size_limit = 1200 if small else 4000
    size = rng.randrange(fixed + tunnel + 60, size_limit)
    return build(rng, link=link, outer6=outer6, options=options, inner6=inner6,
                 tunnel=tunnel, l4=l4, size=size, mtu=mtu)


def smallest(rng):
    """The shortest valid frame: a bare IPv4 header and 8 bytes, in two words."""
    frame = bytes(ipv4_header(28, 17, rng) + bytes(rng.randrange(256) for _ in range(8)))
    return Packet(frame, Descriptor(outer_l3_off=0, dest=rng.randrange(32), mtu=1500))


def set_workload(rng):
    packets = []
    for index in range(30):
        size = 1514 if index % 3 else rng.randrange(64, 1515)
        packet = build(rng, size=size, l4=rng.choice(["tcp", "udp"]), mtu=1500)
        packet.flags = FLAG_IN_RATE
        packets.append(packet)

    # Each cut packet is longer on output than the next one is on input,
    # so the output can run without a gap.
    sizes = [3000, 2900, 2800, 2700, 2600, 2500, 2400, 2300, 2200, 2100, 2000, 1900]
    for size in sizes:
        mtu = rng.choice([576, 600, 700])
        packet = build(rng, size=size, l4=rng.choice(["tcp", "udp"]), mtu=mtu,
                       options=rng.choice([0, 1, 2]))
        packet.flags = FLAG_OUT_RATE
        packets.append(packet)
    return packets


def set_directed(rng):
    packets = []
    add = packets.append

    # Uncut, every byte count of the last word
    for extra in range(16):
        add(build(rng, size=160 + extra, l4="tcp"))

    # Offsets, options, inner kinds
    for link in [0, 2, 14, 18, 22, 32]:
        add(build(rng, link=link, size=300 + link, l4="udp"))
    for options in [1, 2, 5, 10]:
        add(build(rng, options=options, size=500, l4="tcp", inner6=True))
    add(build(rng, size=400, l4=None))
    add(build(rng, size=400, l4="tcp", tunnel=30, inner6=True))
    add(with_udp_zero(rng, size=333))
    add(build(rng, size=900, l4="tcp", tunnel=200, mtu=576))
    add(build(rng, size=700, l4="udp", tunnel=190, options=1, inner6=False))
    add(build(rng, outer6=True, link=32, size=1500, l4="tcp", tunnel=142, inner6=True, mtu=1280))
    add(with_udp_zero(rng, size=2001, mtu=1500))

    # Length at, just over and well over the MTU
    add(build(rng, size=14 + 1500, mtu=1500, l4="tcp"))
    add(build(rng, size=14 + 1501, mtu=1500, l4="tcp"))
    add(build(rng, size=14 + 577, mtu=576, l4="udp"))
    add(build(rng, size=3000, mtu=576, options=10, l4="tcp"))
    add(build(rng, size=9000, mtu=9216, l4="tcp"))
    add(build(rng, size=9300, mtu=9216, l4="udp", link=32))

    # Reserved flag is copied into every fragment
    packet = build(rng, size=1800, mtu=1000, l4="tcp")
    add(refresh_outer_checksum(edit(packet, 14 + 6, 0x80)))

    # Don't-fragment on a packet that fits is sent
    packet = build(rng, size=1000, mtu=1500, l4="udp")
    add(refresh_outer_checksum(edit(packet, 14 + 6, 0x40)))

    # Nonzero checksum field with no L4 kind is left alone
    add(build(rng, size=700, l4=None, mtu=576))

    # IPv6 outer
    add(build(rng, outer6=True, size=1200, mtu=1280, l4="tcp"))
    add(build(rng, outer6=True, size=1400, mtu=1280, l4="udp", inner6=True))
    add(build(rng, outer6=True, size=5000, mtu=1500, l4="tcp", extension=8))
    return packets


def set_jumbo(rng):
    packet = build(rng, size=9014, mtu=1500, l4="tcp")
    packet.flags = FLAG_JUMBO
    return [packet, build(rng, outer6=True, size=9014, mtu=1500, l4="udp")]


def set_malformed(rng):
    packets = []
    good = lambda **kwargs: build(rng, size=rng.randrange(200, 700), **kwargs)

    def bad(packet, desc_change=None, frame_change=None, note="", follow=None):
        if desc_change:
            desc_change(packet.desc)
        if frame_change:
            frame_change(packet)
        packet.note = note
        packets.append(packet)
        packets.append(follow or good(l4="udp"))

    # A drop with no inner checksum reaches an idle slice first
    bad(good(l4=None), frame_change=lambda p: edit(p, 14, 0x44), note="row 5 idle")

    # Row 1
    bad(good(l4="tcp"), lambda d: setattr(d, "reserved", 1 << 7), note="row 1 bit 7")
    bad(good(l4="tcp"), lambda d: setattr(d, "reserved", 1 << 46), note="row 1 bit 46")
    bad(good(l4="tcp"), lambda d: setattr(d, "reserved", 1 << 63), note="row 1 bit 63")
    bad(good(l4="tcp"), lambda d: setattr(d, "l4_kind", 3), note="row 1 kind 3")

    # Row 2
    bad(good(l4=None, link=15), note="row 2 odd")
    bad(good(l4="tcp", link=34), note="row 2 above 32")
    bad(good(l4="tcp"), lambda d: setattr(d, "inner_l3_off", d.inner_l3_off - 1), note="row 2 l3")
    bad(good(l4="tcp"), lambda d: setattr(d, "inner_l4_off", d.inner_l4_off + 1), note="row 2 l4")

    # Row 3
    bad(good(l4="tcp", mtu=575), note="row 3 v4 low")
    bad(build(rng, outer6=True, size=600, mtu=1279, l4="tcp"), note="row 3 v6 low")
    bad(good(l4="tcp", mtu=9217), note="row 3 high")
    packets.append(build(rng, size=1500, mtu=576, l4="tcp"))
    packets.append(build(rng, outer6=True, size=1500, mtu=1280, l4="tcp"))

    # Row 4
    bad(good(l4="tcp"), lambda d: setattr(d, "outer_ipv6", 1), note="row 4 v4 as v6")
    bad(build(rng, outer6=True, size=600, mtu=1500), lambda d: setattr(d, "outer_ipv6", 0),
        note="row 4 v6 as v4")

    # Row 5
    bad(good(l4=None), frame_change=lambda p: edit(p, 14, 0x44), note="row 5")

    # Row 6
    bad(good(l4="tcp"), frame_change=lambda p: setattr(p, "frame", p.frame + b"\x00"), note="row 6 long")
    bad(good(l4="tcp"), frame_change=lambda p: setattr(p, "frame", p.frame[:-1]), note="row 6 short")
    bad(build(rng, outer6=True, size=600), frame_change=lambda p: setattr(p, "frame", p.frame[:-2]),
        note="row 6 v6")
    short = build(rng, size=34, l4=None, payload=0)
    short.frame = short.frame[:30]
    bad(short, note="row 6 header cut")
    inside = build(rng, options=1, l4=None, payload=0, size=None)
    inside.frame = inside.frame[:14 + 20]
    frame = bytearray(inside.frame)
    put16(frame, 16, 20)
    inside.frame = bytes(frame)
    bad(inside, note="row 6 length inside header")
    bad(build(rng, size=2000, mtu=1500, l4="tcp"),
        frame_change=lambda p: setattr(p, "frame", p.frame[:-5]), note="row 6 length says cut")

    # Row 7
    bad(good(l4="tcp"), frame_change=lambda p: refresh_outer_checksum(edit(p, 14 + 6, 0x20)),
        note="row 7 more fragments")
    bad(good(l4="tcp"), frame_change=lambda p: refresh_outer_checksum(edit(p, 14 + 7, 0x01)),
        note="row 7 offset")
    bad(good(l4="tcp"), frame_change=lambda p: refresh_outer_checksum(edit(p, 14 + 6, 0x10)),
        note="row 7 offset high bit")

    # Row 8
    bad(good(l4="tcp"), lambda d: setattr(d, "inner_l4_off", d.inner_l3_off + 18), note="row 8 v4")
    bad(good(l4="udp", inner6=True), lambda d: setattr(d, "inner_l4_off", d.inner_l3_off + 38),
        note="row 8 v6")

    # Row 9 and its boundary
    tight_tcp = build(rng, size=None, payload=0, l4="tcp")
    tight_tcp.frame = tight_tcp.frame[:-2]
    frame = bytearray(tight_tcp.frame)
    put16(frame, 16, len(frame) - 14)
    tight_tcp.frame = bytes(frame)
    refresh_outer_checksum(tight_tcp)
    packets.append(tight_tcp)
    packets.append(build(rng, size=None, payload=0, l4="udp"))
    tcp_short = build(rng, size=None, payload=0, l4="tcp")
    tcp_short.frame = tcp_short.frame[:-3]
    frame = bytearray(tcp_short.frame)
    put16(frame, 16, len(frame) - 14)
    tcp_short.frame = bytes(frame)
    bad(refresh_outer_checksum(tcp_short), note="row 9 tcp")
    udp_short = build(rng, size=None, payload=0, l4="udp")
    udp_short.frame = udp_short.frame[:-1]
    frame = bytearray(udp_short.frame)
    put16(frame, 16, len(frame) - 14)
    udp_short.frame = bytes(frame)
    bad(refresh_outer_checksum(udp_short), note="row 9 udp")

    # Rows 8 and 9 with the inner header far into the frame
    for l4, need in (("tcp", 18), ("udp", 8)):
        for extra in (0, -1):
            packet = build(rng, size=None, payload=0, l4=l4, tunnel=190)
            keep = packet.desc.inner_l4_off + need + extra
            frame = bytearray(packet.frame[:keep])
            put16(frame, 16, len(frame) - 14)
            packet.frame = bytes(frame)
            refresh_outer_checksum(packet)
            if extra:
                bad(packet, note="row 9 far")
            else:
                packets.append(packet)
    bad(build(rng, size=600, l4="udp", tunnel=200), lambda d: setattr(d, "inner_l4_off", d.inner_l3_off + 18),
        note="row 8 far")

    # Don't-fragment on a packet that needs a cut
    df = build(rng, size=1600, mtu=1500, l4="tcp")
    bad(refresh_outer_checksum(edit(df, 14 + 6, 0x40)), note="don't fragment")

    # Longest frame, and one byte more
    longest = build(rng, size=model.MAX_BYTES, mtu=9216, l4="udp", link=32)
    packets.append(longest)
    too_long = build(rng, size=model.MAX_BYTES + 1, mtu=9216, l4="tcp")
    bad(too_long, note="too long by a byte", follow=smallest(rng))
    too_long = build(rng, size=model.MAX_BYTES + 100, mtu=1500, l4="tcp", outer6=True)
    bad(too_long, note="too long")
    return packets


def set_ipv6(rng):
    packets = []
    for index in range(14):
        mtu = rng.choice([1280, 1500, 2000, 9216])
        size = rng.choice([600, 1300, 1400, 1600, 3000, 5000])
        extension = rng.choice([0, 0, 8, 16])
        packets.append(build(rng, outer6=True, link=rng.choice([0, 14, 18, 32]), size=size,
                             mtu=mtu, l4=rng.choice(["tcp", "udp", None]),
                             inner6=rng.random() < 0.5, extension=extension))
    return packets


def set_mixed(rng):
    # Short packets first, so that a slice whose output waits runs out of
    # packet records before its ring is full
    packets = []
    for index in range(40):
        packets.append(build(rng, l4=rng.choice(["tcp", "udp"]), payload=rng.randrange(24),
                             inner6=False, mtu=1500))
    for index in range(70):
        if index % 12 == 11:
            packet = build(rng, size=rng.randrange(1600, 3000), mtu=1500, l4="tcp")
            edit(packet, 14 + 6, 0x40)
            packets.append(refresh_outer_checksum(packet))
        elif index % 12 == 5:
            packet = build(rng, size=rng.randrange(100, 300), l4="udp")
            packet.desc.mtu = 100
            packets.append(packet)
        else:
            packets.append(random_valid(rng, small=index % 3 == 0))
    return packets


def set_cut(rng):
    packets = []
    for index in range(24):
        outer6 = index % 3 == 2
        mtu = rng.choice([1280, 1400]) if outer6 else rng.choice([576, 800, 1000])
        packets.append(build(rng, outer6=outer6, size=rng.randrange(mtu + 60, 2600),
                             mtu=mtu, l4=rng.choice(["tcp", "udp"]), inner6=rng.random() < 0.5))
    return packets


SETS = {
    "workload": set_workload,
    "directed": set_directed,
    "jumbo": set_jumbo,
    "malformed": set_malformed,
    "ipv6": set_ipv6,
    "mixed": set_mixed,
    "cut": set_cut,
}


# ----------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------

def separate_destinations(packets, results, rng):
    """A dropped packet may or may not ask for an identifier, so its
    destination must differ from that of the next packet that is cut."""
    next_cut_dest = None
    for packet, result in zip(reversed(packets), reversed(results)):
        if result.cut:
            next_cut_dest = packet.desc.dest
        elif result.dropped and packet.desc.dest == next_cut_dest:
            packet.desc.dest = (packet.desc.dest + 1 + rng.randrange(30)) % 32


def word_line(data, valid, last):
    return f"{(int(last) << 4 | valid):02x}{data:032x}"


def write_set(name, packets, directory, rng):
    identifiers = [rng.randrange(1 << 32) for _ in packets]
    results = [model.process(p.frame, p.desc.encode(), i) for p, i in zip(packets, identifiers)]
    separate_destinations(packets, results, rng)
    results = [model.process(p.frame, p.desc.encode(), i) for p, i in zip(packets, identifiers)]
    for packet, result in zip(packets, results):
        if name == "directed":
            assert not result.dropped, "directed cases are all valid"
        if packet.note:
            assert result.dropped, packet.note
        if packet.note.startswith("row"):
            row = int(packet.note.split()[1])
            rows = model.malformed_rows(packet.frame, packet.desc)
            assert rows == [row] or row in (4, 5) and row in rows, packet.note

    header = f"// generated by {COMMAND}, do not edit ({name})"
    in_lines = [header]
    out_lines = [header]
    packet_lines = [header]
    in_count = 0
    out_count = 0
    for packet, result, identifier in zip(packets, results, identifiers):
        in_words = model.frame_words(packet.frame)
        for data, valid, last in in_words:
            in_lines.append(word_line(data, valid, last))
        out_words = []
        for frame in result.frames:
            out_words += model.frame_words(frame)
        for data, valid, last in out_words:
            out_lines.append(word_line(data, valid, last))

        kind = KIND_DROP if result.dropped else KIND_CUT if result.cut else KIND_UNCUT
        cause = result.cause or 0
        record = (1 << 255) | (packet.flags << 252) | (identifier << 208)
        record |= len(result.frames) << 200 | kind << 196 | cause << 194
        record |= out_count << 172 | len(out_words) << 156
        record |= in_count << 136 | len(in_words) << 120
        record |= length_word(packet) << 104
        record |= packet.desc.encode()
        packet_lines.append(f"{record:064x}")
        in_count += len(in_words)
        out_count += len(out_words)

    assert len(packets) < PACKETS_MAX and in_count <= WORDS_MAX and out_count <= WORDS_MAX, name
    directory.mkdir(parents=True, exist_ok=True)
    (directory / f"{name}.in.hex").write_text("\n".join(in_lines) + "\n")
    (directory / f"{name}.out.hex").write_text("\n".join(out_lines) + "\n")
    (directory / f"{name}.pkt.hex").write_text("\n".join(packet_lines) + "\n")

    return len(packets), in_count, out_count


def length_word(packet):
    """Input word holding the outer length and flags, after which a cut is known."""
    offset = packet.desc.outer_l3_off
    last_byte = offset + (5 if packet.desc.outer_ipv6 else 7)
    return last_byte // model.WORD_BYTES


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=DEFAULT_DIR)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    for index, (name, make) in enumerate(SETS.items()):
        rng = random.Random(arguments.seed * 1000 + index)
        packets = make(rng)
        count, in_count, out_count = write_set(name, packets, arguments.out, rng)
        print(f"{name:10s} {count:4d} packets {in_count:6d} words in {out_count:6d} words out")


if __name__ == "__main__":
    main()
