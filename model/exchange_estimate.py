#!/usr/bin/env python3
# ============================================================================
# exchange_estimate.py: cycle estimate of the workload exchange
# ============================================================================
import argparse
from collections import deque

import hxu_maps as maps
import hxu_ref as ref

# ============================================================================
# Assumed offsets
# ============================================================================
# These offsets are assumed, not measured on the RTL, so the results only
# guide sizing.
T_ISSUE           = 4
T_BEAT            = 3
T_DONE            = 2
PHY_LATENCY       = 2
CREDIT_RETURN     = 3
RET_CREDIT_RETURN = 2

STAGE_DEPTH   = 4
RET_DEPTH     = 4
ADDS_PER_HALF = 12
BUDGET_LIMIT  = 24


# ============================================================================
# Exchange model
# ============================================================================
def workload_faces(shape=maps.WORKLOAD_SHAPE, parity=0):
    return [ref.face_registers(shape, link, parity, 64 * link) for link in range(8)]


def estimate(lanes, fabric_stream=True, masks=(ref.DEFAULT_MASK0, ref.DEFAULT_MASK1), faces=None):
    faces = faces or workload_faces()
    walks = [ref.walk_face(registers) for registers in faces]
    total_halos = sum(len(walk) for walk in walks)

    next_site = [0] * 8
    credits = [STAGE_DEPTH] * 8
    credit_events = {}
    budget = [BUDGET_LIMIT] * 4
    last_face = [1] * 4
    priority = 0
    lost = [0] * 4

    projector = [deque() for _ in range(4)]
    staging = [deque() for _ in range(8)]
    flits_sent = [0] * 8
    next_pop = [0] * 8
    last_beat = 0

    arrivals = [deque() for _ in range(4)]
    ret_credits = [RET_DEPTH] * 4
    ret_credit_events = {}
    return_queue = []
    worst_queue = 0
    written = []
    last_capture = 0
    last_issue = 0

    fabric_site = 512
    cycle = T_ISSUE
    while len(written) < total_halos:
        for link in credit_events.pop(cycle, []):
            credits[link] += 1
        for partition in ret_credit_events.pop(cycle, []):
            ret_credits[partition] += 1

        # Bank arbitration, fabric first
        busy = set()
        if fabric_stream and fabric_site < ref.SITE_COUNT:
            busy.add(ref.site_bank(fabric_site, *masks))
            fabric_site += 1

        granted = None
        for offset in range(4):
            dim = (priority + offset) % 4
            room = min(BUDGET_LIMIT, budget[dim] + lanes)
            budget[dim] = room
            faces_ready = [face for face in (1 - last_face[dim], last_face[dim])
                           if credits[2 * dim + face] and next_site[2 * dim + face] < len(walks[2 * dim + face])]
            if not faces_ready or room < ADDS_PER_HALF:
                continue
            link = 2 * dim + faces_ready[0]
            bank = ref.site_bank(walks[link][next_site[link]], *masks)
            if bank in busy:
                lost[dim] += 1
                continue
            busy.add(bank)
            next_site[link] += 1
            credits[link] -= 1
            budget[dim] -= ADDS_PER_HALF
            last_face[dim] = faces_ready[0]
            projector[dim].append([cycle + 2, ADDS_PER_HALF, link])
            last_issue = cycle
            if granted is None:
                granted = dim
        if granted is not None:
            priority = (granted + 1) % 4

        # Projector add stream
        for dim in range(4):
            room = lanes
            while projector[dim] and room and projector[dim][0][0] < cycle:
                entry = projector[dim][0]
                taken = min(room, entry[1])
                entry[1] -= taken
                room -= taken
                if entry[1] == 0:
                    staging[entry[2]].append(cycle + 2)
                    projector[dim].popleft()

        # Link transmitters
        for link in range(8):
            if staging[link] and staging[link][0] < cycle and cycle >= next_pop[link]:
                staging[link].popleft()
                first_beat = cycle + T_BEAT - 1
                next_pop[link] = cycle + 4
                credit_events.setdefault(cycle + CREDIT_RETURN, []).append(link)
                last_beat = max(last_beat, first_beat + 3)
                slot = (faces[link]["origin"] + flits_sent[link]) & ref.SLOT_MASK
                flits_sent[link] += 1
                receiver = link ^ 1
                arrivals[receiver // 2].append((first_beat + 3 + PHY_LATENCY + 2, slot))

        # Return bus
        for partition in range(4):
            queue = arrivals[partition]
            if queue and queue[0][0] <= cycle and ret_credits[partition]:
                _, slot = queue.popleft()
                ret_credits[partition] -= 1
                return_queue.append((cycle + 1, partition, slot))

        # Halo write grant
        halo_busy = set()
        waiting = []
        for ready, partition, slot in return_queue:
            bank = ref.halo_bank(slot)
            if ready < cycle and bank not in halo_busy:
                halo_busy.add(bank)
                written.append(slot)
                last_capture = cycle + 1
                ret_credit_events.setdefault(cycle + RET_CREDIT_RETURN, []).append(partition)
            else:
                waiting.append((ready, partition, slot))
        return_queue = waiting
        for partition in range(4):
            occupancy = sum(1 for entry in return_queue if entry[1] == partition and entry[0] <= cycle)
            worst_queue = max(worst_queue, occupancy)

        cycle += 1
        if cycle > 5000:
            raise RuntimeError("exchange did not finish")

    return {
        "lanes": lanes,
        "fabric_stream": fabric_stream,
        "exchange_cycles": max(last_capture, last_issue) + T_DONE,
        "last_beat": last_beat,
        "lost_cycles": lost,
        "worst_return_queue": worst_queue,
        "halo_slots": written,
    }


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=list(range(6, 13)))
    arguments = parser.parse_args()

    print("%-6s %-7s %-9s %-10s %-16s %s" % ("LANES", "fabric", "exchange", "last beat", "lost x y z t", "return queue"))
    for lanes in arguments.lanes:
        for stream in (False, True):
            result = estimate(lanes, stream)
            print("%-6d %-7s %-9d %-10d %-16s %d" % (
                lanes, "yes" if stream else "no", result["exchange_cycles"], result["last_beat"],
                " ".join(str(count) for count in result["lost_cycles"]), result["worst_return_queue"],
            ))


if __name__ == "__main__":
    main()
