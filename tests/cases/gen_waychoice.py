#!/usr/bin/env python3
# ============================================================================
# gen_waychoice.py : full sets whose way choices set every way against
#                    every other
# ============================================================================

import os
import sys

# Keep the locked generator's folder free of a bytecode cache.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gc  # noqa: E402
from gen_cases import hm  # noqa: E402


# Murrelet-HMU Interface, section 4.3: a new page that finds its set full
# takes the eligible way with the lowest count, the lower way on a tie. The
# shapes hold four hosts in the four ways (way i by host i): each ordered
# pair of ways once with the first way the lowest (count 2) and the second
# next (count 3), the rest at 5, and three sets where a lower way wins a
# tie with each higher one.
def shapes():
    out = []
    for lowest in range(hm.WAYS):
        for second in range(hm.WAYS):
            if second != lowest:
                counts = [5] * hm.WAYS
                counts[lowest] = 2
                counts[second] = 3
                out.append(counts)
    out += [[2, 2, 2, 2], [5, 2, 2, 2], [5, 5, 2, 2]]
    return out


# The way choices of the updates that the model applies to one slice: the
# chosen way and the counts of the eligible ways, taken from the set as it
# stood before the update and from the model's own event for it.
class ChoiceLog:
    def __init__(self, piece):
        self.piece = piece
        self.choices = []
        self.update = piece.update
        piece.update = self.record

    def record(self, host, tag, set_index, n):
        ways = [list(w) for w in self.piece.table[set_index]]
        occ = list(self.piece.occ)
        quota = list(self.piece.quota)
        before = len(self.piece.events)
        self.update(host, tag, set_index, n)
        if len(self.piece.events) != before + 1:
            raise RuntimeError("slice %d update logs %d events" % (self.piece.index, len(self.piece.events) - before))
        kind, _, _, _, chosen = self.piece.events[-1]
        if not kind.startswith(("decay-", "replace-")):
            return
        rule = kind.split("-", 1)[1]
        if rule == "own":
            pool = [w for w in range(hm.WAYS) if ways[w][2] > 0 and ways[w][1] == host]
        elif rule == "over":
            pool = [w for w in range(hm.WAYS) if occ[ways[w][1]] >= quota[ways[w][1]]]
        else:
            pool = list(range(hm.WAYS))
        self.choices.append((chosen, {w: ways[w][2] for w in pool}))

    def close(self):
        self.piece.update = self.update


def pairs(choices):
    met = set()
    for chosen, pool in choices:
        for other, count in pool.items():
            if other != chosen:
                met.add(("win", chosen, other, "strict" if pool[chosen] < count else "tie"))
        rest = {way: count for way, count in pool.items() if way != chosen}
        if rest:
            met.add(("next", min(rest, key=lambda way: (rest[way], way)), chosen))
    return met


def missing(choices):
    needed = set()
    for first in range(hm.WAYS):
        for other in range(hm.WAYS):
            if other != first:
                needed.add(("win", first, other, "strict"))
                needed.add(("next", first, other))
                if first < other:
                    needed.add(("win", first, other, "tie"))
    return sorted(needed - pairs(choices))


# The sets are filled, and then for each set a new page decays the chosen
# way, on the set read from memory, and a second new page straight after
# replaces it, on the set handed over by the update before. The slice's
# DROP_DECAY, update and occupancy counters are read last.
def way_choice(c, head, slice_index, set_shapes):
    free = [s for s in range(hm.SETS) if (slice_index, s) not in c.used]
    sets = c.rng.sample(free, len(set_shapes))
    for set_index, counts in zip(sets, set_shapes):
        for way, count in enumerate(counts):
            c.rec(head, way, c.page(slice_index, set_index), count)
    gc.fillers(c, head, 0, (slice_index + 1) % hm.SLICES)
    c.drain()
    log = ChoiceLog(c.model.slices[slice_index])
    for set_index, counts in zip(sets, set_shapes):
        host = (counts.index(min(counts)) + 1) % hm.HOSTS
        c.rec(head, host, c.page(slice_index, set_index))
        c.rec(head, host, c.page(slice_index, set_index))
    c.drain()
    log.close()
    if len(log.choices) != 2 * len(set_shapes):
        raise RuntimeError("%s: %d way choices for %d sets" % (c.name, len(log.choices), len(set_shapes)))
    left = missing(log.choices)
    if left:
        raise RuntimeError("%s: way choices miss %s" % (c.name, left))
    for reg in (gc.REG_DROP_DECAY, gc.REG_SLICE_UPDATES) + tuple(gc.REG_OCCUPANCY + h for h in range(hm.HOSTS)):
        c.rd(4 + slice_index, reg)
