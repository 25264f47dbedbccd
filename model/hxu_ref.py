# ============================================================================
# hxu_ref.py: reference model of the halo exchange unit
# ============================================================================
import numpy as np

# ============================================================================
# Constants
# ============================================================================
LINK_NAMES = ["xp", "xm", "yp", "ym", "zp", "zm", "tp", "tm"]

SITE_COUNT = 1024
SLOT_COUNT = 512
SITE_MASK  = SITE_COUNT - 1
SLOT_MASK  = SLOT_COUNT - 1

FP16_SIGN     = 0x8000
CANONICAL_NAN = 0x7E00

KIND_DATA         = 1
KIND_ACK          = 2
KIND_INIT_REQUEST = 4
KIND_INIT_ANSWER  = 5
KIND_INIT_CONFIRM = 6
INIT_KINDS        = (KIND_INIT_REQUEST, KIND_INIT_ANSWER, KIND_INIT_CONFIRM)

INIT_MARKER = 0x9E3779B9
CRC_POLY    = 0x04C11DB7
CRC_PRESET  = 0xFFFFFFFF
CRC_SPAN    = 224

FLIT_BITS    = 256
BEAT_BITS    = 64
SPINOR_WORDS = 24
HALF_WORDS   = 12

DEFAULT_MASK0 = 0x02
DEFAULT_MASK1 = 0x01


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# ============================================================================
# FP16 arithmetic
# ============================================================================
def fp16_to_float(bits):
    return float(np.array([bits & 0xFFFF], dtype=np.uint16).view(np.float16)[0])


def float_to_fp16(value):
    # numpy rounds float64 to binary16 in one step (no float32 stage), so this
    # is the single round to nearest even that the adder must match.
    with np.errstate(over="ignore", invalid="ignore"):
        half = np.array([value], dtype=np.float64).astype(np.float16)
    if np.isnan(half[0]):
        return CANONICAL_NAN
    return int(half.view(np.uint16)[0])


def fp16_add(a, b):
    return float_to_fp16(fp16_to_float(a) + fp16_to_float(b))


def fp16_negate(bits):
    return bits ^ FP16_SIGN


def fp16_add_array(a, b):
    a = np.asarray(a, dtype=np.uint16).view(np.float16).astype(np.float64)
    b = np.asarray(b, dtype=np.uint16).view(np.float16).astype(np.float64)
    with np.errstate(over="ignore", invalid="ignore"):
        total = (a + b).astype(np.float16)
    result = total.view(np.uint16).copy()
    result[np.isnan(total)] = CANONICAL_NAN
    return result


# ============================================================================
# Spinor and half-spinor packing
# ============================================================================
def spinor_index(spin, colour, ri):
    return (spin * 3 + colour) * 2 + ri


def half_index(half, colour, ri):
    return (half * 3 + colour) * 2 + ri


def pack_words(words):
    value = 0
    for k, word in enumerate(words):
        value |= (word & 0xFFFF) << (16 * k)
    return value


def unpack_words(value, count):
    return [(value >> (16 * k)) & 0xFFFF for k in range(count)]


# ============================================================================
# Projection (DeGrand-Rossi basis)
# ============================================================================
# Source spin and coefficient of the second term of each upper component of
# (1 + gamma_mu) psi. The -mu link uses (1 - gamma_mu), which negates it.
PROJECTION_TERMS = {
    0: ((3, "+i"), (2, "+i")),
    1: ((3, "-1"), (2, "+1")),
    2: ((2, "+i"), (3, "-i")),
    3: ((2, "+1"), (3, "+1")),
}

NEGATED = {"+1": "-1", "-1": "+1", "+i": "-i", "-i": "+i"}


def projection_coefficient(dim, face, half):
    spin, coefficient = PROJECTION_TERMS[dim][half]
    if face == 1:
        coefficient = NEGATED[coefficient]
    return spin, coefficient


def scaled_operand(spinor, spin, colour, ri, coefficient):
    real = spinor[spinor_index(spin, colour, 0)]
    imag = spinor[spinor_index(spin, colour, 1)]
    if coefficient == "+1":
        return (real, imag)[ri]
    if coefficient == "-1":
        return fp16_negate((real, imag)[ri])

    # i*(a + ib) = -b + ia
    if coefficient == "+i":
        return fp16_negate(imag) if ri == 0 else real
    return imag if ri == 0 else fp16_negate(real)


def projection_operands(spinor, dim, face):
    operands = []
    for half in range(2):
        spin, coefficient = projection_coefficient(dim, face, half)
        for colour in range(3):
            for ri in range(2):
                a = spinor[spinor_index(half, colour, ri)]
                b = scaled_operand(spinor, spin, colour, ri, coefficient)
                operands.append((a, b))
    return operands


def project(spinor, dim, face):
    return [fp16_add(a, b) for a, b in projection_operands(spinor, dim, face)]


def project_packed(spinor_value, dim, face):
    return pack_words(project(unpack_words(spinor_value, SPINOR_WORDS), dim, face))


# ============================================================================
# Flit framing and CRC-32
# ============================================================================
def crc32(value, bit_count=CRC_SPAN):
    crc = CRC_PRESET
    for position in range(bit_count):
        feedback = (crc >> 31) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def seal_flit(body):
    body &= (1 << CRC_SPAN) - 1
    return body | (crc32(body) << CRC_SPAN)


def data_flit(seq, ack, nak, exch, index, half):
    body = KIND_DATA
    body |= (seq & 0x7F) << 3
    body |= (ack & 0x7F) << 10
    body |= (nak & 1) << 17
    body |= (exch & 1) << 18
    body |= (index & SLOT_MASK) << 19
    body |= (half & ((1 << 192) - 1)) << 32
    return seal_flit(body)


def ack_flit(ack, nak=0):
    body = KIND_ACK | ((ack & 0x7F) << 10) | ((nak & 1) << 17)
    return seal_flit(body)


def init_flit(kind):
    if kind not in INIT_KINDS:
        raise ValueError("not an init kind: %d" % kind)
    return seal_flit(kind | (INIT_MARKER << 32))


def init_first_beat(kind):
    return flit_beats(init_flit(kind))[0]


def flit_fields(flit):
    return {
        "kind": field(flit, 0, 3),
        "seq": field(flit, 3, 7),
        "ack": field(flit, 10, 7),
        "nak": field(flit, 17, 1),
        "exch": field(flit, 18, 1),
        "index": field(flit, 19, 9),
        "zero": field(flit, 28, 4),
        "payload": field(flit, 32, 192),
        "crc": field(flit, CRC_SPAN, 32),
    }


def crc_good(flit):
    return crc32(flit) == field(flit, CRC_SPAN, 32)


def flit_beats(flit):
    return [field(flit, BEAT_BITS * beat, BEAT_BITS) for beat in range(4)]


def flit_from_beats(beats):
    flit = 0
    for beat, value in enumerate(beats):
        flit |= (value & ((1 << BEAT_BITS) - 1)) << (BEAT_BITS * beat)
    return flit


# ============================================================================
# Face walk
# ============================================================================
def face_walk(base, strides, counts, parity_enable=False, phase=0, send_count=None):
    counts = [(count & SITE_MASK) or 1 for count in counts]
    total = counts[0] * counts[1] * counts[2]
    if send_count is None:
        send_count = total // 2 if parity_enable else total
    step = 2 if parity_enable else 1

    # The counters wrap after the last site, so a send count above the face
    # size walks the face again from the base.
    sites = []
    while len(sites) < send_count:
        before = len(sites)
        for i2 in range(counts[2]):
            for i1 in range(counts[1]):
                first = (i1 + i2 + phase) & 1 if parity_enable else 0
                for i0 in range(first, counts[0], step):
                    address = base + i0 * strides[0] + i1 * strides[1] + i2 * strides[2]
                    sites.append(address & SITE_MASK)
                    if len(sites) == send_count:
                        return sites
        if len(sites) == before:
            break
    return sites


def halo_slots(origin, count):
    return [(origin + k) & SLOT_MASK for k in range(count)]


# ============================================================================
# Lattice faces
# ============================================================================
def lattice_strides(shape):
    strides = [1]
    for extent in shape[:-1]:
        strides.append(strides[-1] * extent)
    return strides


def face_registers(shape, link, parity=None, origin=0):
    dim, face = divmod(link, 2)
    strides = lattice_strides(shape)
    others = [k for k in range(4) if k != dim]

    # Link p carries the face at x_mu = L_mu - 1, link m the face at x_mu = 0.
    coordinate = shape[dim] - 1 if face == 0 else 0
    sites = shape[others[0]] * shape[others[1]] * shape[others[2]]
    parity_enable = parity is not None
    count = sites // 2 if parity_enable else sites
    return {
        "base": coordinate * strides[dim],
        "strides": [strides[k] for k in others],
        "counts": [shape[k] for k in others],
        "parity_enable": parity_enable,
        "phase": (parity + coordinate) & 1 if parity_enable else 0,
        "origin": origin & SLOT_MASK,
        "send_count": count,
        "receive_count": count,
    }


def walk_face(registers):
    return face_walk(
        registers["base"],
        registers["strides"],
        registers["counts"],
        registers["parity_enable"],
        registers["phase"],
        registers["send_count"],
    )


def site_coordinates(shape, address):
    coordinates = []
    for extent in shape:
        coordinates.append(address % extent)
        address //= extent
    return coordinates


# ============================================================================
# Bank maps
# ============================================================================
def parity8(value):
    return bin(value & 0xFF).count("1") & 1


def site_word(address):
    return (address >> 2) & 0xFF


def site_bank(address, mask0=DEFAULT_MASK0, mask1=DEFAULT_MASK1):
    word = site_word(address)
    bank0 = (address & 1) ^ parity8(word & mask0)
    bank1 = ((address >> 1) & 1) ^ parity8(word & mask1)
    return bank0 | (bank1 << 1)


def halo_word(slot):
    return (slot >> 2) & 0x7F


def halo_bank(slot):
    bank = slot & 3
    bank ^= (slot >> 2) & 3
    bank ^= (slot >> 4) & 3
    bank ^= (slot >> 6) & 3
    bank ^= (slot >> 8) & 1
    return bank
