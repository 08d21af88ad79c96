#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_frag_model.py
# Self-checks of the slice reference model
# ----------------------------------------------------------------------

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import frag_model as model
from frag_model import Descriptor
from gen_slice_cases import build, refresh_outer_checksum, edit

failures = []


def check(condition, name):
    print(("ok   " if condition else "FAIL ") + name)
    if not condition:
        failures.append(name)


def folded_sum(data: bytes) -> int:
    # Independent sum: the whole buffer as one integer modulo 0xFFFF
    if len(data) % 2:
        data += b"\x00"
    total = sum(int.from_bytes(data[i:i + 2], "big") for i in range(0, len(data), 2))
    remainder = total % 0xFFFF
    return 0xFFFF if remainder == 0 and total else remainder


def reference_l4_checksum(frame: bytes, desc: Descriptor) -> int:
    l3 = desc.inner_l3_off
    l4 = desc.inner_l4_off
    tcp = desc.l4_kind == model.L4_TCP
    source = frame[l3 + 8:l3 + 40] if desc.inner_ipv6 else frame[l3 + 12:l3 + 20]
    length = len(frame) - l4
    segment = bytearray(frame[l4:])
    field = 16 if tcp else 6
    segment[field:field + 2] = b"\x00\x00"
    pseudo = source + bytes([0, 6 if tcp else 17]) + length.to_bytes(4, "big")
    value = 0xFFFF - folded_sum(pseudo + bytes(segment))
    return 0xFFFF if value == 0 and not tcp else value


# ----------------------------------------------------------------------
# Known checksums
# ----------------------------------------------------------------------

header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
check(model.checksum(header) == 0xB861, "IPv4 header checksum of the common textbook header is 0xb861")
check(model.ones_sum(bytes.fromhex("0001f203f4f5f6f7")) == 0xDDF2, "ones' complement sum of the RFC 1071 example")
check(model.ones_sum(b"\x12\x34\x56") == 0x1234 + 0x5600, "odd last byte is padded with zero")

rng = random.Random(7)
for outer6 in (False, True):
    for inner6 in (False, True):
        for l4 in ("tcp", "udp"):
            packet = build(rng, outer6=outer6, inner6=inner6, l4=l4, size=rng.randrange(300, 901))
            result = model.process(packet.frame, packet.desc.encode())
            frame = result.frames[0]
            offset = model.inner_checksum_offset(packet.desc)
            expected = reference_l4_checksum(packet.frame, packet.desc)
            seen = int.from_bytes(frame[offset:offset + 2], "big")
            name = f"{l4.upper()} checksum over inner IPv{6 if inner6 else 4}, outer IPv{6 if outer6 else 4}"
            check(seen == expected, name)

# ----------------------------------------------------------------------
# The 9,000-byte example
# ----------------------------------------------------------------------

packet = build(rng, size=9014, mtu=1500, l4="tcp")
result = model.process(packet.frame, packet.desc.encode(), 0x1234ABCD)
sizes = [len(frame) for frame in result.frames]
check(sizes == [1514] * 6 + [134], "9,000-byte IPv4 packet at MTU 1,500 gives 6 x 1,514 + 134 bytes")
words = sum(len(model.frame_words(frame)) for frame in result.frames)
check(words == 579, "and 579 output words")

offsets = []
payload = b""
for index, frame in enumerate(result.frames):
    ip = frame[14:34]
    check(model.checksum(ip) == 0, f"fragment {index} header checksum verifies")
    check(ip[4:6] == b"\xAB\xCD", f"fragment {index} carries identifier bits 15:0")
    more = bool(ip[6] & 0x20)
    check(more == (index < 6), f"fragment {index} more-fragments flag")
    offsets.append(int.from_bytes(ip[6:8], "big") & 0x1FFF)
    payload += frame[34:]
check(offsets == [index * 185 for index in range(7)], "offsets step by 1,480 / 8")
original = model.patch_inner_checksum(packet.frame, packet.desc)
check(payload == original[34:], "fragments reassemble the packet")

# ----------------------------------------------------------------------
# IPv6 fragment header
# ----------------------------------------------------------------------

packet = build(rng, outer6=True, size=5000, mtu=1500, l4="udp", extension=8)
result = model.process(packet.frame, packet.desc.encode(), 0xCAFEF00D)
step = 8 * ((1500 - 48) // 8)
check(all(len(frame) - 14 <= 1500 for frame in result.frames), "IPv6 fragments fit the MTU")
check(result.frames[0][14 + 6] == 44, "IPv6 next header becomes 44")
extension = result.frames[-1][54:62]
check(extension[0] == 0, "fragment header keeps the packet's next header")
check(extension[4:8] == bytes.fromhex("CAFEF00D"), "fragment header carries the 32-bit identifier")
check(int.from_bytes(extension[2:4], "big") == ((len(result.frames) - 1) * step // 8) << 3,
      "last fragment has its offset and no M flag")

# ----------------------------------------------------------------------
# Drops
# ----------------------------------------------------------------------

packet = build(rng, size=1600, mtu=1500, l4="tcp")
refresh_outer_checksum(edit(packet, 14 + 6, 0x40))
check(model.process(packet.frame, packet.desc.encode()).cause == model.CAUSE_DONT_FRAGMENT,
      "don't-fragment on a packet over the MTU is cause 1")
packet = build(rng, size=model.MAX_BYTES + 1, mtu=1500, l4="tcp")
check(model.process(packet.frame, packet.desc.encode()).cause == model.CAUSE_TOO_LONG,
      "a frame one byte over 1,024 words is cause 2")
packet = build(rng, size=model.MAX_BYTES, mtu=9216, l4="tcp")
check(model.process(packet.frame, packet.desc.encode()).cut, "a frame of 1,024 words is cut")
packet = build(rng, size=600, mtu=575, l4="tcp")
check(model.process(packet.frame, packet.desc.encode()).cause == model.CAUSE_MALFORMED,
      "an MTU below 576 is malformed")
packet = build(rng, size=600, mtu=1500, l4="udp")
packet.frame = packet.frame[:-1]
check(model.process(packet.frame, packet.desc.encode()).cause == model.CAUSE_MALFORMED,
      "a frame shorter than its total length is malformed")

# ----------------------------------------------------------------------
# Inner checksum field inside the outer header
# ----------------------------------------------------------------------

def aimed(outer6=False, link=24, options=3, l4="udp", inner6=False, field=0, size=932, mtu=576):
    """A packet whose inner checksum field starts `field` bytes into the outer header."""
    packet = build(rng, link=link, outer6=outer6, options=options, l4=l4, size=size, mtu=mtu)
    desc = packet.desc
    desc.inner_l4_off = link + field - (16 if l4 == "tcp" else 6)
    desc.inner_l3_off = desc.inner_l4_off - (40 if inner6 else 20)
    desc.inner_ipv6 = int(inner6)
    assert desc.inner_l3_off >= 0, "field out of reach of the inner offsets"
    return packet


packet = aimed(field=8)
check((packet.desc.inner_l3_off, packet.desc.inner_l4_off) == (6, 26), "UDP field on TTL and protocol at bytes 32, 33")
result = model.process(packet.frame, packet.desc.encode())
check(model.malformed_rows(packet.frame, packet.desc) == [10], "that packet fails row 10 alone")
check(result.cause == model.CAUSE_MALFORMED and not result.frames, "and is dropped as malformed, cut or not")

packet = aimed(field=2, size=400)
check((packet.desc.inner_l3_off, packet.desc.inner_l4_off) == (0, 20), "UDP field on the total length")
check(model.process(packet.frame, packet.desc.encode()).cause == model.CAUSE_MALFORMED,
      "an uncut packet with the field on its total length is malformed")

for outer6, link, options, l4, inner6, lowest in ((False, 26, 3, "udp", False, 0), (False, 32, 10, "tcp", False, 4),
                                                  (True, 32, 0, "udp", False, 0), (True, 32, 0, "tcp", True, 24)):
    header_length = 40 if outer6 else 20 + 4 * options
    mtu = 1280 if outer6 else 576
    name = f"{l4.upper()} field in the outer IPv{6 if outer6 else 4} header"
    for size in (mtu + link + 400, mtu + link - 100):
        rows = set()
        for field in range(lowest, header_length, 2):
            packet = aimed(outer6, link, options, l4, inner6, field, size, mtu)
            result = model.process(packet.frame, packet.desc.encode())
            rows.add((tuple(model.malformed_rows(packet.frame, packet.desc)), result.cause, len(result.frames)))
        cut = "cut" if size - link > mtu else "uncut"
        check(rows == {((10,), model.CAUSE_MALFORMED, 0)}, f"{name}, {cut}: every position fails row 10 alone")

        packet = aimed(outer6, link, options, l4, inner6, header_length, size, mtu)
        result = model.process(packet.frame, packet.desc.encode())
        offset = model.inner_checksum_offset(packet.desc)
        if outer6 and result.cut:
            offset += model.IPV6_FRAGMENT_HEADER_BYTES
        seen = result.frames[0][offset:offset + 2] if result.frames else b""
        expected = model.inner_checksum(packet.frame, packet.desc).to_bytes(2, "big")
        check(not result.dropped and result.cut == (cut == "cut") and seen == expected,
              f"{name}, {cut}: the field just past the header is filled in")
        if not outer6 and result.frames:
            check(all(model.checksum(frame[link:link + header_length]) == 0 for frame in result.frames),
                  f"{name}, {cut}: and every header checksum verifies")

for outer6 in (False, True):
    mtu = 1280 if outer6 else 576
    for size in (mtu + 432, mtu - 68):
        packet = aimed(outer6, 32, 0, "udp", False, -2, size, mtu)
        result = model.process(packet.frame, packet.desc.encode())
        seen = result.frames[0][30:32] if result.frames else b""
        expected = model.inner_checksum(packet.frame, packet.desc).to_bytes(2, "big")
        cut = "cut" if result.cut else "uncut"
        check(not result.dropped and seen == expected,
              f"UDP field on the last two link header bytes, outer IPv{6 if outer6 else 4}, {cut}: filled in")

print(f"{len(failures) == 0 and 'PASS' or 'FAIL'}: {len(failures)} failed")
sys.exit(1 if failures else 0)
