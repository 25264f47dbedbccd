# ============================================================================
# hxu_maps.py: bank mask search and halo bank spread
# ============================================================================
import itertools

import numpy as np

import hxu_ref as ref

# ============================================================================
# Configuration variants
# ============================================================================
EXTENTS        = (2, 4, 8)
WORKLOAD_SHAPE = (4, 4, 4, 8)
PLAN_MASK0     = 0xDB
PLAN_MASK1     = 0x6D


def supported_shapes():
    shapes = []
    for shape in itertools.product(EXTENTS, repeat=4):
        if shape[0] * shape[1] * shape[2] * shape[3] <= ref.SITE_COUNT:
            shapes.append(shape)
    return shapes


def shape_name(shape):
    return " x ".join(str(extent) for extent in shape)


def shape_walks(shape, parities=(0, 1)):
    walks = []
    for link in range(8):
        for parity in parities:
            registers = ref.face_registers(shape, link, parity)
            walks.append((link, parity, ref.walk_face(registers)))
    return walks


def aligned_groups(walk):
    return [walk[k:k + 4] for k in range(0, len(walk) - 3, 4)]


# ============================================================================
# Scalar check
# ============================================================================
def conflicting_groups(walk, mask0, mask1):
    failures = []
    for group in aligned_groups(walk):
        banks = [ref.site_bank(address, mask0, mask1) for address in group]
        if len(set(banks)) != 4:
            failures.append((group, banks))
    return failures


def masks_good_for_shape(shape, mask0, mask1):
    for _, _, walk in shape_walks(shape):
        if conflicting_groups(walk, mask0, mask1):
            return False
    return True


# ============================================================================
# Exhaustive mask search
# ============================================================================
# A bank bit over a group of four sites is a 4-bit pattern. Four banks are
# distinct only when both patterns hold two ones and the second is neither the
# first nor its complement, so each pattern is folded to the three balanced
# classes with bit 0 clear (class 0 marks an unbalanced pattern).
PATTERN_CLASS = np.zeros(16, dtype=np.int8)
PATTERN_CLASS[0b0110] = 1
PATTERN_CLASS[0b1010] = 2
PATTERN_CLASS[0b1100] = 3

MASK_PARITY = np.array(
    [[ref.parity8(mask & word) for word in range(256)] for mask in range(256)],
    dtype=np.uint8,
)


def group_array(shape):
    groups = []
    for _, _, walk in shape_walks(shape):
        groups.extend(aligned_groups(walk))
    return np.unique(np.array(groups, dtype=np.int64), axis=0)


def bank_bit_classes(groups, bit):
    words = groups >> 2
    low = ((groups >> bit) & 1).astype(np.uint8)
    bits = MASK_PARITY[:, words] ^ low[None, :, :]
    pattern = bits[:, :, 0] | (bits[:, :, 1] << 1) | (bits[:, :, 2] << 2) | (bits[:, :, 3] << 3)
    pattern = np.where(bits[:, :, 0] == 1, pattern ^ 0xF, pattern)
    return PATTERN_CLASS[pattern]


def good_mask_pairs(groups):
    class0 = bank_bit_classes(groups, 0)
    class1 = bank_bit_classes(groups, 1)
    balanced0 = np.all(class0 != 0, axis=1)
    balanced1 = np.all(class1 != 0, axis=1)

    good = np.zeros((256, 256), dtype=bool)
    candidates1 = np.flatnonzero(balanced1)
    for mask0 in np.flatnonzero(balanced0):
        differ = np.all(class1[candidates1] != class0[mask0][None, :], axis=1)
        good[mask0, candidates1[differ]] = True
    return good


def choose_masks(good):
    if good[ref.DEFAULT_MASK0, ref.DEFAULT_MASK1]:
        return ref.DEFAULT_MASK0, ref.DEFAULT_MASK1
    pairs = np.argwhere(good)
    if len(pairs) == 0:
        return None
    ranked = sorted(
        (bin(int(m0)).count("1") + bin(int(m1)).count("1"), int(m0), int(m1)) for m0, m1 in pairs
    )
    return ranked[0][1], ranked[0][2]


def mask_table(shapes=None):
    shapes = shapes or supported_shapes()
    goods = {shape: good_mask_pairs(group_array(shape)) for shape in shapes}

    # The four sites of a group differ only in the two lowest walked extents,
    # so one pair is chosen for each (Lx, Ly) that serves every Lz and Lt.
    families = {}
    for shape in shapes:
        family = families.setdefault(shape[:2], np.ones((256, 256), dtype=bool))
        family &= goods[shape]

    rows = []
    for shape in shapes:
        good = goods[shape]
        masks = choose_masks(families[shape[:2]]) or choose_masks(good)
        rows.append({
            "shape": shape,
            "sites": shape[0] * shape[1] * shape[2] * shape[3],
            "masks": masks,
            "default_good": bool(good[ref.DEFAULT_MASK0, ref.DEFAULT_MASK1]),
            "good_pairs": int(good.sum()),
        })
    family_rows = {key: (choose_masks(family), int(family.sum())) for key, family in families.items()}
    return rows, family_rows


# ============================================================================
# Halo bank spread
# ============================================================================
def halo_bank_load(origins, counts, bank_of=ref.halo_bank):
    worst = 0
    worst_flit = 0
    for k in range(max(counts)):
        load = [0, 0, 0, 0]
        for origin, count in zip(origins, counts):
            if k < count:
                load[bank_of((origin + k) & ref.SLOT_MASK)] += 1
        if max(load) > worst:
            worst = max(load)
            worst_flit = k
    return worst, worst_flit


def workload_halo_counts(shape=WORKLOAD_SHAPE):
    return [ref.face_registers(shape, link, 0)["receive_count"] for link in range(8)]
