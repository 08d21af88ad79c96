# ----------------------------------------------------------------------
# frag_model.py
# Reference model of one fragmentation slice
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

WORD_BYTES = 16
MAX_WORDS = 1024
MAX_BYTES = WORD_BYTES * MAX_WORDS

CAUSE_MALFORMED = 0
CAUSE_DONT_FRAGMENT = 1
CAUSE_TOO_LONG = 2

L4_NONE = 0
L4_TCP = 1
L4_UDP = 2

MTU_MIN_IPV4 = 576
MTU_MIN_IPV6 = 1280
MTU_MAX = 9216

IPV6_HEADER_BYTES = 40
IPV6_FRAGMENT_HEADER_BYTES = 8
IPV6_NEXT_FRAGMENT = 44


# ----------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------

@dataclass
class Descriptor:
    outer_l3_off: int = 14
    outer_ipv6: int = 0
    inner_l3_off: int = 0
    inner_l4_off: int = 0
    inner_ipv6: int = 0
    l4_kind: int = L4_NONE
    dest: int = 0
    mtu: int = 1500
    reserved: int = 0

    def encode(self) -> int:
        value = self.outer_l3_off & 0x3F
        value |= (self.outer_ipv6 & 1) << 6
        value |= (self.inner_l3_off & 0xFF) << 8
        value |= (self.inner_l4_off & 0xFF) << 16
        value |= (self.inner_ipv6 & 1) << 24
        value |= (self.l4_kind & 3) << 25
        value |= (self.dest & 0x1F) << 27
        value |= (self.mtu & 0x3FFF) << 32
        return value | self.reserved

    @staticmethod
    def decode(value: int) -> "Descriptor":
        reserved = value & ((1 << 7) | (((1 << 18) - 1) << 46))
        return Descriptor(
            outer_l3_off=value & 0x3F,
            outer_ipv6=(value >> 6) & 1,
            inner_l3_off=(value >> 8) & 0xFF,
            inner_l4_off=(value >> 16) & 0xFF,
            inner_ipv6=(value >> 24) & 1,
            l4_kind=(value >> 25) & 3,
            dest=(value >> 27) & 0x1F,
            mtu=(value >> 32) & 0x3FFF,
            reserved=reserved,
        )


# ----------------------------------------------------------------------
# Ones' complement arithmetic
# ----------------------------------------------------------------------

def ones_sum(data: bytes, initial: int = 0) -> int:
    total = initial
    padded = data + b"\x00" if len(data) % 2 else data
    for index in range(0, len(padded), 2):
        total += (padded[index] << 8) | padded[index + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data: bytes, initial: int = 0) -> int:
    return ~ones_sum(data, initial) & 0xFFFF


def get16(data: bytes, offset: int) -> int:
    return (data[offset] << 8) | data[offset + 1]


def put16(data: bytearray, offset: int, value: int) -> None:
    data[offset] = (value >> 8) & 0xFF
    data[offset + 1] = value & 0xFF


def put32(data: bytearray, offset: int, value: int) -> None:
    put16(data, offset, (value >> 16) & 0xFFFF)
    put16(data, offset + 2, value & 0xFFFF)


# ----------------------------------------------------------------------
# Result of one packet
# ----------------------------------------------------------------------

@dataclass
class Result:
    frames: list = field(default_factory=list)
    cause: int | None = None
    cut: bool = False
    dest: int = 0

    @property
    def dropped(self) -> bool:
        return self.cause is not None


def outer_header_length(frame: bytes, desc: Descriptor) -> int | None:
    offset = desc.outer_l3_off
    if desc.outer_ipv6:
        return IPV6_HEADER_BYTES
    if len(frame) <= offset:
        return None
    return 4 * (frame[offset] & 0x0F)


# ----------------------------------------------------------------------
# Checks of the malformed table, in table order
# ----------------------------------------------------------------------

def malformed_rows(frame: bytes, desc: Descriptor) -> list:
    rows = []
    length = len(frame)
    offset = desc.outer_l3_off

    if desc.reserved or desc.l4_kind == 3:
        rows.append(1)

    if offset % 2 or offset > 32 or desc.inner_l3_off % 2 or desc.inner_l4_off % 2:
        rows.append(2)

    mtu_min = MTU_MIN_IPV6 if desc.outer_ipv6 else MTU_MIN_IPV4
    if desc.mtu < mtu_min or desc.mtu > MTU_MAX:
        rows.append(3)

    version = frame[offset] >> 4 if length > offset else None
    if version != (6 if desc.outer_ipv6 else 4):
        rows.append(4)

    header_length = outer_header_length(frame, desc)
    if not desc.outer_ipv6 and (header_length is None or header_length < 20):
        rows.append(5)

    if header_length is None or length < offset + header_length or header_length < 20:
        rows.append(6)
    elif desc.outer_ipv6:
        if length != offset + IPV6_HEADER_BYTES + get16(frame, offset + 4):
            rows.append(6)
    elif length != offset + get16(frame, offset + 2):
        rows.append(6)

    if not desc.outer_ipv6 and length >= offset + 8:
        more_fragments = frame[offset + 6] & 0x20
        fragment_offset = get16(frame, offset + 6) & 0x1FFF
        if more_fragments or fragment_offset:
            rows.append(7)

    if desc.l4_kind in (L4_TCP, L4_UDP):
        inner_header = 40 if desc.inner_ipv6 else 20
        if desc.inner_l4_off < desc.inner_l3_off + inner_header:
            rows.append(8)

    if desc.l4_kind == L4_TCP and desc.inner_l4_off + 18 > length:
        rows.append(9)
    if desc.l4_kind == L4_UDP and desc.inner_l4_off + 8 > length:
        rows.append(9)

    if desc.l4_kind in (L4_TCP, L4_UDP) and header_length is not None:
        if offset <= inner_checksum_offset(desc) < offset + header_length:
            rows.append(10)

    return rows


# ----------------------------------------------------------------------
# Inner checksum
# ----------------------------------------------------------------------

def inner_checksum_offset(desc: Descriptor) -> int:
    return desc.inner_l4_off + (16 if desc.l4_kind == L4_TCP else 6)


def inner_checksum(frame: bytes, desc: Descriptor) -> int:
    l3 = desc.inner_l3_off
    l4 = desc.inner_l4_off
    if desc.inner_ipv6:
        addresses = frame[l3 + 8:l3 + 40]
    else:
        addresses = frame[l3 + 12:l3 + 20]
    protocol = 6 if desc.l4_kind == L4_TCP else 17
    l4_length = len(frame) - l4
    pseudo = addresses + bytes([0, protocol]) + l4_length.to_bytes(4, "big")

    segment = bytearray(frame[l4:])
    field_offset = inner_checksum_offset(desc) - l4
    put16(segment, field_offset, 0)

    value = checksum(bytes(segment), ones_sum(pseudo))
    if desc.l4_kind == L4_UDP and value == 0:
        value = 0xFFFF
    return value


def patch_inner_checksum(frame: bytes, desc: Descriptor) -> bytes:
    if desc.l4_kind not in (L4_TCP, L4_UDP):
        return bytes(frame)
    patched = bytearray(frame)
    put16(patched, inner_checksum_offset(desc), inner_checksum(frame, desc))
    return bytes(patched)


# ----------------------------------------------------------------------
# Cutting
# ----------------------------------------------------------------------

def needs_cut(frame: bytes, desc: Descriptor) -> bool:
    return len(frame) - desc.outer_l3_off > desc.mtu


def fragment_payload(desc: Descriptor, header_length: int) -> int:
    insert = IPV6_FRAGMENT_HEADER_BYTES if desc.outer_ipv6 else 0
    return 8 * ((desc.mtu - header_length - insert) // 8)


def cut(frame: bytes, desc: Descriptor, identifier: int) -> list:
    offset = desc.outer_l3_off
    header_length = outer_header_length(frame, desc)
    unfragmentable = offset + header_length
    payload = frame[unfragmentable:]
    step = fragment_payload(desc, header_length)
    count = (len(payload) + step - 1) // step

    frames = []
    for index in range(count):
        piece = payload[index * step:(index + 1) * step]
        last = index == count - 1
        header = bytearray(frame[:unfragmentable])
        if desc.outer_ipv6:
            next_header = frame[offset + 6]
            put16(header, offset + 4, IPV6_FRAGMENT_HEADER_BYTES + len(piece))
            header[offset + 6] = IPV6_NEXT_FRAGMENT
            extension = bytearray(IPV6_FRAGMENT_HEADER_BYTES)
            extension[0] = next_header
            put16(extension, 2, ((index * step // 8) << 3) | (0 if last else 1))
            put32(extension, 4, identifier & 0xFFFFFFFF)
            header += extension
        else:
            put16(header, offset + 2, header_length + len(piece))
            put16(header, offset + 4, identifier & 0xFFFF)
            kept_flags = frame[offset + 6] & 0xC0
            flags_offset = (kept_flags << 8) | (index * step // 8)
            if not last:
                flags_offset |= 0x2000
            put16(header, offset + 6, flags_offset)
            put16(header, offset + 10, 0)
            put16(header, offset + 10, checksum(bytes(header[offset:unfragmentable])))
        frames.append(bytes(header) + piece)
    return frames


# ----------------------------------------------------------------------
# One packet through the slice
# ----------------------------------------------------------------------

def process(frame: bytes, desc_value: int, identifier: int = 0) -> Result:
    desc = Descriptor.decode(desc_value)
    result = Result(dest=desc.dest)

    if len(frame) > MAX_BYTES:
        result.cause = CAUSE_TOO_LONG
        return result

    if malformed_rows(frame, desc):
        result.cause = CAUSE_MALFORMED
        return result

    patched = patch_inner_checksum(frame, desc)
    if not needs_cut(frame, desc):
        result.frames = [patched]
        return result

    dont_fragment = frame[desc.outer_l3_off + 6] & 0x40
    if not desc.outer_ipv6 and dont_fragment:
        result.cause = CAUSE_DONT_FRAGMENT
        return result

    result.cut = True
    result.frames = cut(patched, desc, identifier)
    return result


# ----------------------------------------------------------------------
# Stream words
# ----------------------------------------------------------------------

def frame_words(frame: bytes) -> list:
    """Returns (data, bytes, last) per 16-byte word, data as an integer with byte 0 in bits 7:0."""
    words = []
    count = max(1, (len(frame) + WORD_BYTES - 1) // WORD_BYTES)
    for index in range(count):
        chunk = frame[index * WORD_BYTES:(index + 1) * WORD_BYTES]
        last = index == count - 1
        valid = len(chunk) % WORD_BYTES if last else 0
        words.append((int.from_bytes(chunk, "little"), valid, last))
    return words
