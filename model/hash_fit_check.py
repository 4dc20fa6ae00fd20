#!/usr/bin/env python3
"""Checks that the hash rows of a generated package hold every plain set of 1,024 connections."""
import re
import sys
from collections import deque
from pathlib import Path

WAY_COUNTS = range(3, 7)
KEY_BITS = 28
INDEX_BITS = 9
CONNECTIONS = 1024


def read_rows(path):
    text = Path(path).read_text()
    sizes = {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}
    if sizes.get("KEY_BITS") != KEY_BITS or sizes.get("INDEX_BITS") != INDEX_BITS:
        raise ValueError(f"{path}: KEY_BITS {sizes.get('KEY_BITS')}, INDEX_BITS {sizes.get('INDEX_BITS')}")
    ways = sizes.get("MAX_WAYS", 0)
    if ways < max(WAY_COUNTS):
        raise ValueError(f"{path}: {ways} ways, {max(WAY_COUNTS)} needed")
    body = re.search(r"HASH_ROWS = \{(.*?)\};", text, re.S)
    if body is None:
        raise ValueError(f"{path}: no HASH_ROWS")
    chunks = re.findall(r"(\d+)'h([0-9a-fA-F]+)", body.group(1))
    width = sum(int(bits) for bits, _ in chunks)
    if width != ways * KEY_BITS * INDEX_BITS or "".join(digits for _, digits in chunks) == "":
        raise ValueError(f"{path}: HASH_ROWS holds {width} bits")
    value = int("".join(digits for _, digits in chunks), 16)
    mask = (1 << INDEX_BITS) - 1
    return [[(value >> ((way * KEY_BITS + bit) * INDEX_BITS)) & mask for bit in range(KEY_BITS)]
            for way in range(ways)]


def rank(rows, width):
    rows = list(rows)
    result = 0
    for bit in range(width):
        pivot = next((row for row in rows if (row >> bit) & 1), None)
        if pivot is None:
            continue
        rows.remove(pivot)
        rows = [row ^ pivot if (row >> bit) & 1 else row for row in rows]
        result += 1
    return result


def key(vpi, vci):
    return (vpi << 16) | vci


def test_sets():
    """The plain sets by name, each a list of 1,024 keys."""
    sets = {}
    for low in range(KEY_BITS - 9):
        sets[f"key bits {low} to {low + 9}"] = [i << low for i in range(CONNECTIONS)]
    seen = {frozenset(keys) for keys in sets.values()}
    for vpi_bits in range(11):
        vci_bits = 10 - vpi_bits
        for low in range(17 - vci_bits):
            keys = [key(vpi, i << low) for vpi in range(1 << vpi_bits) for i in range(1 << vci_bits)]
            if frozenset(keys) not in seen:
                seen.add(frozenset(keys))
                sets[f"VPI 0 to {(1 << vpi_bits) - 1}, VCI bits {low} to {low + vci_bits - 1}"] = keys
    for offset in range(8):
        sets[f"VPI 0, VCI 8i+{offset}"] = [key(0, 8 * i + offset) for i in range(CONNECTIONS)]
    sets["VPI 0 to 63, VCI 0 to 15"] = [key(vpi, vci) for vpi in range(64) for vci in range(16)]
    sets["VPI 0 to 127, VCI 0 to 7"] = [key(vpi, vci) for vpi in range(128) for vci in range(8)]
    sets["VPI 0 to 3, VCI 4i"] = [key(vpi, 4 * i) for vpi in range(4) for i in range(256)]
    sets["VPI 0 to 7, VCI 16i"] = [key(vpi, 16 * i) for vpi in range(8) for i in range(128)]
    return sets


def index(rows, value):
    result = 0
    for bit in range(KEY_BITS):
        if (value >> bit) & 1:
            result ^= rows[bit]
    return result


def best_placement(slots):
    """Hopcroft-Karp: the most keys that can hold a slot each, slots[k] listing key k's slots."""
    owner = {}
    placed = [None] * len(slots)
    while True:
        depth = [-1] * len(slots)
        queue = deque(k for k in range(len(slots)) if placed[k] is None)
        for k in queue:
            depth[k] = 0
        free_depth = None
        while queue:
            k = queue.popleft()
            if free_depth is not None and depth[k] >= free_depth:
                continue
            for slot in slots[k]:
                other = owner.get(slot)
                if other is None:
                    free_depth = depth[k] + 1 if free_depth is None else free_depth
                elif depth[other] < 0:
                    depth[other] = depth[k] + 1
                    queue.append(other)
        if free_depth is None:
            return sum(slot is not None for slot in placed)

        # layered augmenting paths, iterative to keep clear of the recursion limit
        grown = False
        for start in range(len(slots)):
            if placed[start] is not None:
                continue
            path = [(start, iter(slots[start]))]
            while path:
                k, choices = path[-1]
                for slot in choices:
                    other = owner.get(slot)
                    if other is None and depth[k] + 1 == free_depth:
                        for step, _ in reversed(path):
                            previous = placed[step]
                            owner[slot] = step
                            placed[step] = slot
                            slot = previous
                        path = []
                        grown = True
                        break
                    if other is not None and depth[other] == depth[k] + 1:
                        path.append((other, iter(slots[other])))
                        break
                else:
                    depth[k] = -1
                    path.pop()
        if not grown:
            return sum(slot is not None for slot in placed)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent / "rtl" / "upc_hash_pkg.sv"
    try:
        matrix = read_rows(path)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read hash rows: {error}")
        return 1

    sets = test_sets()
    keys_slots = {name: [[index(way, k) for way in matrix] for k in keys] for name, keys in sets.items()}
    failures = 0
    print(f"hash rows of {path}, {len(sets)} sets of {CONNECTIONS} keys")
    for ways in WAY_COUNTS:
        joint = rank([sum(matrix[w][bit] << (INDEX_BITS * w) for w in range(ways)) for bit in range(KEY_BITS)],
                     INDEX_BITS * ways)
        full = min(KEY_BITS, INDEX_BITS * ways)
        if joint != full:
            print(f"FAIL {ways} ways: ways 0 to {ways - 1} have rank {joint} of {full}")
            failures += 1
        short = 0
        for name, key_slots in keys_slots.items():
            slots = [[way * (1 << INDEX_BITS) + way_slots[way] for way in range(ways)] for way_slots in key_slots]
            fit = best_placement(slots)
            if fit < CONNECTIONS:
                print(f"FAIL {ways} ways: {name}: {fit} of {CONNECTIONS} fit")
                short += 1
        failures += short
        print(f"{ways} ways: rank {joint} of {full}, {len(sets) - short} of {len(sets)} sets fit")

    for way, rows in enumerate(matrix):
        if rank(rows, INDEX_BITS) != INDEX_BITS or 0 in rows:
            print(f"FAIL way {way} alone does not reach every index")
            failures += 1

    print("PASS" if failures == 0 else f"FAIL {failures} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
