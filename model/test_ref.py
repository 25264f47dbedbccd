# ============================================================================
# test_ref.py: known answers and map checks of the reference model
# ============================================================================
import random
import struct
import zlib

import numpy as np
import pytest

import exchange_estimate as estimate
import gen_cases
import hxu_maps as maps
import hxu_ref as ref

# ============================================================================
# Shared test functions
# ============================================================================
def reverse_bits(value, width):
    return int(format(value, "0%db" % width)[::-1], 2)


def fp16_add_struct(a, b):
    total = struct.unpack("<e", struct.pack("<H", a))[0] + struct.unpack("<e", struct.pack("<H", b))[0]
    if total != total:
        return ref.CANONICAL_NAN
    try:
        return struct.unpack("<H", struct.pack("<e", total))[0]
    except OverflowError:
        return 0xFC00 if total < 0 else 0x7C00


def random_fp16(generator, finite=True):
    while True:
        bits = generator.getrandbits(16)
        if not finite or (bits & 0x7C00) != 0x7C00:
            return bits


def small_integer_fp16(generator):
    return ref.float_to_fp16(float(generator.randint(-64, 64)))


def crc32_table_driven(value, bit_count=ref.CRC_SPAN):
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = (crc << 1) ^ (ref.CRC_POLY if crc & 0x80000000 else 0)
            crc &= 0xFFFFFFFF
        table.append(crc)

    # Bit 8j of the flit is fed first, so it must enter as the byte's MSB.
    crc = ref.CRC_PRESET
    for index in range(bit_count // 8):
        byte = reverse_bits((value >> (8 * index)) & 0xFF, 8)
        crc = ((crc << 8) & 0xFFFFFFFF) ^ table[(crc >> 24) ^ byte]
    return crc


def crc32_zlib(value, bit_count=ref.CRC_SPAN):
    # zlib runs the reflected form with a final inversion over the same bit order.
    reflected = zlib.crc32(value.to_bytes(bit_count // 8, "little")) ^ 0xFFFFFFFF
    return reverse_bits(reflected, 32)


# ============================================================================
# DeGrand-Rossi gamma matrices
# ============================================================================
I = 1j
GAMMA = {
    0: np.array([[0, 0, 0, I], [0, 0, I, 0], [0, -I, 0, 0], [-I, 0, 0, 0]]),
    1: np.array([[0, 0, 0, -1], [0, 0, 1, 0], [0, 1, 0, 0], [-1, 0, 0, 0]], dtype=complex),
    2: np.array([[0, 0, I, 0], [0, 0, 0, -I], [-I, 0, 0, 0], [0, I, 0, 0]]),
    3: np.array([[0, 0, 1, 0], [0, 0, 0, 1], [1, 0, 0, 0], [0, 1, 0, 0]], dtype=complex),
}


def complex_matrix(words):
    values = np.array([ref.fp16_to_float(word) for word in words]).reshape(-1, 3, 2)
    return values[:, :, 0] + 1j * values[:, :, 1]


def projected_upper(spinor, dim, face):
    sign = 1 if face == 0 else -1
    return ((np.eye(4) + sign * GAMMA[dim]) @ complex_matrix(spinor))[:2]


# ============================================================================
# FP16 addition
# ============================================================================
FP16_KNOWN = [
    (0x3C00, 0x3C00, 0x4000),
    (0x3C00, 0xBC00, 0x0000),
    (0xBC00, 0x3C00, 0x0000),
    (0x0000, 0x8000, 0x0000),
    (0x8000, 0x8000, 0x8000),
    (0x0001, 0x0001, 0x0002),
    (0x0400, 0x8001, 0x03FF),
    (0x03FF, 0x0001, 0x0400),
    (0x3C00, 0x1000, 0x3C00),
    (0x3C01, 0x1000, 0x3C02),
    (0x7BFF, 0x4800, 0x7BFF),
    (0x7BFF, 0x4C00, 0x7C00),
    (0x7BFF, 0x7BFF, 0x7C00),
    (0xFBFF, 0xFBFF, 0xFC00),
    (0x7C00, 0x3C00, 0x7C00),
    (0xFC00, 0x7BFF, 0xFC00),
    (0x7C00, 0xFC00, 0x7E00),
    (0x7C01, 0x3C00, 0x7E00),
    (0xFE00, 0x0000, 0x7E00),
    (0x7E00, 0x7C00, 0x7E00),
]


@pytest.mark.parametrize("a, b, total", FP16_KNOWN)
def test_fp16_known_answers(a, b, total):
    assert ref.fp16_add(a, b) == total
    assert ref.fp16_add(b, a) == total


def test_fp16_matches_struct_rounding():
    generator = random.Random(11)
    pairs = [(random_fp16(generator, False), random_fp16(generator, False)) for _ in range(20000)]
    expected = [fp16_add_struct(a, b) for a, b in pairs]
    assert [ref.fp16_add(a, b) for a, b in pairs[:2000]] == expected[:2000]
    vector = ref.fp16_add_array([a for a, _ in pairs], [b for _, b in pairs])
    assert vector.tolist() == expected


def test_fp16_cross_check_rejects_truncation():
    def truncating_add(a, b):
        total = np.float32(ref.fp16_to_float(a) + ref.fp16_to_float(b))
        bits = int(np.array([total]).view(np.uint32)[0])
        return ref.float_to_fp16(float(np.array([bits & ~0x1FFF], dtype=np.uint32).view(np.float32)[0]))

    generator = random.Random(12)
    pairs = [(random_fp16(generator), random_fp16(generator)) for _ in range(2000)]
    assert any(truncating_add(a, b) != fp16_add_struct(a, b) for a, b in pairs)


def test_sign_flip_is_bit_15():
    for bits in (0x0000, 0x3C00, 0x0001, 0x7C00, 0x7E00):
        assert ref.fp16_negate(bits) == bits | 0x8000
        assert ref.fp16_negate(ref.fp16_negate(bits)) == bits


# ============================================================================
# Packing
# ============================================================================
def test_spinor_word_positions():
    words = list(range(1, 25))
    value = ref.pack_words(words)
    assert (value >> (16 * ref.spinor_index(1, 2, 1))) & 0xFFFF == words[11]
    assert (value >> (16 * ref.spinor_index(3, 2, 1))) & 0xFFFF == 24
    assert ref.unpack_words(value, ref.SPINOR_WORDS) == words
    assert ref.half_index(1, 0, 0) == 6


# ============================================================================
# Projection
# ============================================================================
def test_gamma_matrices_form_clifford_algebra():
    for mu in range(4):
        assert np.allclose(GAMMA[mu], GAMMA[mu].conj().T)
        for nu in range(4):
            anticommutator = GAMMA[mu] @ GAMMA[nu] + GAMMA[nu] @ GAMMA[mu]
            assert np.allclose(anticommutator, 2 * np.eye(4) * (mu == nu))


@pytest.mark.parametrize("link", range(8))
def test_projection_matches_gamma_matrices(link):
    dim, face = divmod(link, 2)
    generator = random.Random(100 + link)
    for _ in range(200):
        spinor = [random_fp16(generator) for _ in range(ref.SPINOR_WORDS)]
        expected = projected_upper(spinor, dim, face)
        half = ref.project(spinor, dim, face)
        for h in range(2):
            for colour in range(3):
                for ri, part in enumerate((expected[h, colour].real, expected[h, colour].imag)):
                    word = half[ref.half_index(h, colour, ri)]
                    assert ref.fp16_to_float(word) == ref.fp16_to_float(ref.float_to_fp16(part))


@pytest.mark.parametrize("dim", range(4))
def test_projection_identities(dim):
    generator = random.Random(200 + dim)
    for _ in range(100):
        spinor = [small_integer_fp16(generator) for _ in range(ref.SPINOR_WORDS)]
        plus = complex_matrix(ref.project(spinor, dim, 0))
        minus = complex_matrix(ref.project(spinor, dim, 1))
        psi = complex_matrix(spinor)
        assert np.array_equal(plus + minus, 2 * psi[:2])
        assert np.array_equal(plus - minus, 2 * (GAMMA[dim] @ psi)[:2])


def test_projection_operands_need_no_rounding():
    spinor = [ref.float_to_fp16(float(k + 1)) for k in range(ref.SPINOR_WORDS)]
    magnitudes = {word & 0x7FFF for word in spinor}
    for link in range(8):
        operands = ref.projection_operands(spinor, *divmod(link, 2))
        assert len(operands) == ref.HALF_WORDS
        for k, (a, b) in enumerate(operands):
            assert a == spinor[k]
            assert b & 0x7FFF in magnitudes


def test_projection_nan_is_canonical():
    spinor = [0x3C00] * ref.SPINOR_WORDS
    spinor[ref.spinor_index(0, 0, 0)] = 0x7D55
    spinor[ref.spinor_index(3, 1, 0)] = 0x7C00
    spinor[ref.spinor_index(0, 1, 0)] = 0x7C00
    half = ref.project(spinor, 1, 0)
    assert half[ref.half_index(0, 0, 0)] == ref.CANONICAL_NAN
    assert half[ref.half_index(0, 1, 0)] == ref.CANONICAL_NAN


def test_packed_projection():
    generator = random.Random(7)
    spinor = [random_fp16(generator) for _ in range(ref.SPINOR_WORDS)]
    value = ref.pack_words(spinor)
    assert ref.project_packed(value, 2, 1) == ref.pack_words(ref.project(spinor, 2, 1))


# ============================================================================
# Flits and CRC-32
# ============================================================================
FIXED_HALF     = int.from_bytes(bytes(range(24)), "little")
FIXED_FLIT_CRC = 0xD5B517A2


def test_crc_known_answer():
    flit = ref.data_flit(seq=5, ack=3, nak=0, exch=1, index=0x1A5, half=FIXED_HALF)
    body = flit & ((1 << ref.CRC_SPAN) - 1)
    assert ref.crc32(body) == FIXED_FLIT_CRC
    assert crc32_table_driven(body) == FIXED_FLIT_CRC
    assert crc32_zlib(body) == FIXED_FLIT_CRC
    assert flit >> ref.CRC_SPAN == FIXED_FLIT_CRC


def test_crc_methods_agree():
    generator = random.Random(21)
    for _ in range(200):
        body = generator.getrandbits(ref.CRC_SPAN)
        assert ref.crc32(body) == crc32_table_driven(body) == crc32_zlib(body)


def test_crc_cross_check_rejects_reflected_order():
    body = ref.data_flit(seq=1, ack=0, nak=0, exch=0, index=0, half=FIXED_HALF) & ((1 << ref.CRC_SPAN) - 1)
    reflected = reverse_bits(body, ref.CRC_SPAN)
    assert ref.crc32(reflected) != crc32_table_driven(body)


def test_crc_check_rejects_every_single_bit_error():
    flit = ref.data_flit(seq=9, ack=44, nak=1, exch=1, index=300, half=FIXED_HALF)
    assert ref.crc_good(flit)
    for position in range(ref.FLIT_BITS):
        assert not ref.crc_good(flit ^ (1 << position))


def test_data_flit_fields():
    flit = ref.data_flit(seq=0x55, ack=0x2A, nak=1, exch=1, index=0x1C3, half=FIXED_HALF)
    fields = ref.flit_fields(flit)
    assert fields["kind"] == ref.KIND_DATA
    assert (fields["seq"], fields["ack"], fields["nak"], fields["exch"]) == (0x55, 0x2A, 1, 1)
    assert fields["index"] == 0x1C3
    assert fields["zero"] == 0
    assert fields["payload"] == FIXED_HALF
    assert ref.flit_beats(flit)[0] >> 32 == FIXED_HALF & 0xFFFFFFFF


def test_ack_flit_fields():
    fields = ref.flit_fields(ref.ack_flit(0x7F, 1))
    assert fields["kind"] == ref.KIND_ACK
    assert (fields["ack"], fields["nak"]) == (0x7F, 1)
    assert fields["seq"] == fields["exch"] == fields["index"] == fields["payload"] == 0


def test_init_first_beats_are_fixed():
    beats = [ref.init_first_beat(kind) for kind in ref.INIT_KINDS]
    assert beats == [(ref.INIT_MARKER << 32) | kind for kind in ref.INIT_KINDS]
    for kind in ref.INIT_KINDS:
        flit = ref.init_flit(kind)
        assert ref.crc_good(flit)
        assert flit & ~((1 << 64) - 1) & ((1 << ref.CRC_SPAN) - 1) == 0
    with pytest.raises(ValueError):
        ref.init_flit(ref.KIND_DATA)


def test_beats_round_trip():
    flit = ref.data_flit(seq=3, ack=2, nak=0, exch=0, index=17, half=FIXED_HALF)
    assert ref.flit_from_beats(ref.flit_beats(flit)) == flit


# ============================================================================
# Face walk
# ============================================================================
@pytest.mark.parametrize("link", range(8))
@pytest.mark.parametrize("parity", (0, 1))
def test_workload_face_walk(link, parity):
    shape = maps.WORKLOAD_SHAPE
    dim, face = divmod(link, 2)
    registers = ref.face_registers(shape, link, parity)
    walk = ref.walk_face(registers)

    coordinate = shape[dim] - 1 if face == 0 else 0
    expected = [
        address for address in range(512)
        if ref.site_coordinates(shape, address)[dim] == coordinate
        and sum(ref.site_coordinates(shape, address)) % 2 == parity
    ]
    assert walk == expected
    assert len(walk) == (32 if dim == 3 else 64)


def test_walk_counters_and_limits():
    assert ref.face_walk(5, [1, 10, 100], [0, 0, 0]) == [5]
    assert ref.face_walk(1020, [1, 8, 64], [8, 1, 1]) == [1020, 1021, 1022, 1023, 0, 1, 2, 3]
    assert ref.face_walk(0, [1, 4, 16], [4, 4, 2], send_count=5) == [0, 1, 2, 3, 4]
    assert ref.face_walk(0, [1, 4, 16], [4, 2, 1], True, 1) == [1, 3, 4, 6]
    assert ref.face_walk(0, [1, 4, 16], [2, 1, 1], send_count=3) == [0, 1, 0]


def test_halo_slots_wrap():
    assert ref.halo_slots(510, 4) == [510, 511, 0, 1]


# ============================================================================
# Site and halo bank maps
# ============================================================================
def test_default_masks_formula():
    for address in range(ref.SITE_COUNT):
        bit = [(address >> k) & 1 for k in range(10)]
        bank0 = bit[0] ^ bit[3]
        bank1 = bit[1] ^ bit[2]
        assert ref.site_bank(address) == bank0 | (bank1 << 1)


def test_plan_masks_formula():
    for address in range(ref.SITE_COUNT):
        bit = [(address >> k) & 1 for k in range(10)]
        bank0 = bit[0] ^ bit[2] ^ bit[3] ^ bit[5] ^ bit[6] ^ bit[8] ^ bit[9]
        bank1 = bit[1] ^ bit[2] ^ bit[4] ^ bit[5] ^ bit[7] ^ bit[8]
        assert ref.site_bank(address, maps.PLAN_MASK0, maps.PLAN_MASK1) == bank0 | (bank1 << 1)


@pytest.mark.parametrize("masks", [(0x02, 0x01), (0xDB, 0x6D), (0xFF, 0x80)])
def test_site_map_is_one_to_one(masks):
    places = {(ref.site_word(a), ref.site_bank(a, *masks)) for a in range(ref.SITE_COUNT)}
    assert len(places) == ref.SITE_COUNT


def test_halo_map_is_one_to_one():
    places = {(ref.halo_word(s), ref.halo_bank(s)) for s in range(ref.SLOT_COUNT)}
    assert len(places) == ref.SLOT_COUNT
    assert ref.halo_bank(0b1_1011_0110) == 0b10 ^ 0b01 ^ 0b11 ^ 0b10 ^ 0b01


def test_plan_map_fails_case_6():
    registers = ref.face_registers(maps.WORKLOAD_SHAPE, 7, 0)
    walk = ref.walk_face(registers)
    assert walk[:4] == [0, 2, 5, 7]
    banks = [ref.site_bank(a, maps.PLAN_MASK0, maps.PLAN_MASK1) for a in walk[:4]]
    assert banks == [0, 2, 2, 0]
    assert maps.conflicting_groups(walk, maps.PLAN_MASK0, maps.PLAN_MASK1)
    assert not maps.masks_good_for_shape(maps.WORKLOAD_SHAPE, maps.PLAN_MASK0, maps.PLAN_MASK1)


def test_default_masks_pass_workload():
    good = maps.good_mask_pairs(maps.group_array(maps.WORKLOAD_SHAPE))
    assert good[ref.DEFAULT_MASK0, ref.DEFAULT_MASK1]
    assert not good[maps.PLAN_MASK0, maps.PLAN_MASK1]
    assert maps.masks_good_for_shape(maps.WORKLOAD_SHAPE, ref.DEFAULT_MASK0, ref.DEFAULT_MASK1)


@pytest.fixture(scope="module")
def mask_table():
    return maps.mask_table()


def test_every_supported_shape_has_masks(mask_table):
    rows, _ = mask_table
    assert len(rows) == 76
    missing = [row["shape"] for row in rows if row["masks"] is None]
    assert missing == []
    for row in rows:
        assert maps.masks_good_for_shape(row["shape"], *row["masks"]), row["shape"]


def test_default_masks_serve_four_by_four_base(mask_table):
    rows, families = mask_table
    assert families[(4, 4)][0] == (ref.DEFAULT_MASK0, ref.DEFAULT_MASK1)
    assert [row["shape"] for row in rows if row["default_good"]] == [
        row["shape"] for row in rows if row["shape"][:2] == (4, 4)
    ]


def test_mask_search_agrees_with_scalar_check():
    generator = random.Random(31)
    shapes = [maps.WORKLOAD_SHAPE, (2, 8, 4, 4), (8, 2, 2, 8), (8, 8, 4, 4)]
    for shape in shapes:
        good = maps.good_mask_pairs(maps.group_array(shape))
        trials = [tuple(int(v) for v in pair) for pair in np.argwhere(good)[:8]]
        trials += [(generator.randrange(256), generator.randrange(256)) for _ in range(24)]
        for mask0, mask1 in trials:
            assert good[mask0, mask1] == maps.masks_good_for_shape(shape, mask0, mask1), (shape, mask0, mask1)


def test_aligned_groups_cover_the_walk():
    assert maps.aligned_groups(list(range(12))) == [[0, 1, 2, 3], [4, 5, 6, 7], [8, 9, 10, 11]]


def test_halo_bank_load_counts_only_sent_flits():
    assert maps.halo_bank_load([0, 4, 8, 12], [1, 0, 0, 0]) == (1, 0)
    assert maps.halo_bank_load([0, 1, 2], [2, 0, 0], lambda slot: 0) == (1, 0)
    assert maps.halo_bank_load([0, 64, 128], [1, 3, 2], lambda slot: 0) == (3, 0)


def test_halo_origins_64_apart_spread_banks():
    origins = [64 * link for link in range(8)]
    counts = maps.workload_halo_counts()
    assert counts == [64, 64, 64, 64, 64, 64, 32, 32]
    assert maps.halo_bank_load(origins, counts)[0] == 2
    assert maps.halo_bank_load(origins, counts, lambda slot: slot & 3)[0] == 8


# ============================================================================
# Exchange estimate
# ============================================================================
@pytest.mark.parametrize("lanes", (6, 12))
def test_estimate_writes_every_halo_once(lanes):
    result = estimate.estimate(lanes, True)
    expected = []
    for registers in estimate.workload_faces():
        expected += ref.halo_slots(registers["origin"], registers["send_count"])
    assert sorted(result["halo_slots"]) == sorted(expected)
    assert len(set(expected)) == 448


def test_estimate_respects_link_rate():
    result = estimate.estimate(12, False)
    assert result["last_beat"] >= estimate.T_ISSUE + 64 * 4
    assert result["exchange_cycles"] > result["last_beat"] + estimate.PHY_LATENCY
    assert result["worst_return_queue"] <= estimate.RET_DEPTH


def test_estimate_fabric_stream_costs_cycles_at_six_lanes():
    quiet = estimate.estimate(6, False)
    busy = estimate.estimate(6, True)
    assert busy["exchange_cycles"] > quiet["exchange_cycles"]
    assert sum(busy["lost_cycles"]) > sum(quiet["lost_cycles"])


# ============================================================================
# Generated files
# ============================================================================
GENERATED = [
    "tests/cases/crc_vectors.txt",
    "tests/cases/fp16_add_vectors.txt",
    "tests/cases/projection_vectors.txt",
    "tests/cases/workload_faces.txt",
    "tests/cases/bank_masks.txt",
    "doc/generated/bank_masks.rst",
    "doc/generated/exchange_estimate.rst",
]


def test_generated_files_are_current(tmp_path):
    gen_cases.generate(tmp_path)
    for name in GENERATED:
        fresh = (tmp_path / name).read_text()
        assert "generated by gen_cases.py" in fresh.splitlines()[0]
        assert (gen_cases.ROOT / name).read_text() == fresh, name
