#!/usr/bin/env python3
# ============================================================================
# gen_idwrite.py : writes to ID, which answer status 2 with the ID
# ============================================================================

import os
import sys

# Keep the locked generator's folder free of a bytecode cache.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gc  # noqa: E402

ADDR_ID = 0x00
NODES = (0, 1, 4, 5, 6, 7)


def node_id(node):
    return 0x484D5500 + node


# Murrelet-HMU Interface, section 7.1: a response carries, for a write, the
# value that the register then holds, with status 2 for a write to a
# read-only register. ID is read-only at every node (section 7.2), so a
# write to it answers status 2 with the ID and leaves the ID as it was. The
# model leaves a refused write's data unchecked, so each write is emitted
# here with its check set and the ID as the value held. The signoff bench
# takes at most 12 runs, so these accesses open the carryreset case
# (gen_carry.py) rather than a run of their own.
def id_writes(c):
    for node in NODES:
        data = 0xA5A5A5A5 ^ node
        c.emit(gc.OP_WR, node=((112, 3), node), addr=((104, 8), ADDR_ID),
               check=((103, 1), 1), on_active=((99, 1), 0), status=((96, 2), gc.hm.STATUS_ERROR),
               deadline=((64, 32), gc.NO_DEADLINE), held=((32, 32), node_id(node)),
               data=((0, 32), data))
        c.t += gc.RING_COST
    for node in NODES:
        c.rd(node, ADDR_ID, expect=node_id(node), deadline=gc.NO_DEADLINE)
