#!/usr/bin/env python3
# Ester-DFT cycle model

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ester_dft_model as model

LANES = 4
PAIRS = LANES // 2
LANE_LATENCY = 12
READ_LATENCY = 4
WRITE_LATENCY = 3
TURNAROUND = 1
SWAP_CYCLES = 1
DRAIN_RELEASE = 2
BUDGET = 6583
TARGET_3240 = 6000


# bank mappings of the 11-bit set word W; each keeps the row W >> 3

def bank_low(word):
    return word & 7


def bank_fold_one(word):
    return (word ^ (word >> 3)) & 7


def bank_fold_all(word):
    return (word ^ (word >> 3) ^ (word >> 6) ^ (word >> 9)) & 7


def bank_skew(word):
    return (word + (word >> 3)) & 7


def bank_skew_six(word):
    return (word + (word >> 6)) & 7


def bank_skew_seven(word):
    return (word + (word >> 7)) & 7


# sums are modulo 8
BANK_MAPS = {
    "W[2:0]": bank_low,
    "W[2:0]^W[5:3]": bank_fold_one,
    "W[2:0]^W[5:3]^W[8:6]^W[10:9]": bank_fold_all,
    "W[2:0]+W[5:3]": bank_skew,
    "W[2:0]+W[8:6]": bank_skew_six,
    "W[2:0]+W[9:7]": bank_skew_seven,
}


class User:
    def __init__(self, length, base):
        self.shape = model.shape_of(length)
        self.length = length
        self.base = base
        self.next_pass = 0
        self.ready = 0
        self.done = 0

    def passes_left(self):
        return self.next_pass < len(self.shape.passes)


class Kernel:
    """Two lane pairs in lock-step over the users of one set.

    Reads are issued at the address register and use their bank one cycle later.
    Output q of a butterfly leaves the lane lane_latency + q cycles after the last
    input reaches the kernel input register, and its write uses the bank two cycles
    later. Writes are granted first, and a read that meets a write stalls both pairs.
    With write_slack 1 the write path is one cycle shorter and a write that meets a
    granted read waits one cycle in the pair write register, so no write takes more
    than three cycles.
    """

    def __init__(self, bank_map=bank_low, lane_latency=LANE_LATENCY, turnaround=TURNAROUND, pairing="rotate",
                 swap=(False, False, False), write_slack=0):
        self.bank_map = bank_map
        self.write_slack = write_slack
        self.swap = swap
        self.lane_latency = lane_latency
        self.turnaround = turnaround
        self.pairing = pairing

    def pair_up(self, banks, first, radix, blocked, cycle):
        """Butterflies of the next slot and the element order of each pair.

        Lock-step pairs write output t of their butterflies in the same cycle, so the
        two words of every element must lie in different banks. A pair may take its
        elements in a rotated order and emit its outputs in the same order. With
        look-ahead both rotations are chosen so that the slot's reads miss the writes
        already scheduled, where possible. Pair 1 idles for the slot when no rotation
        separates the two pairs' banks.
        """
        own = banks[first]
        if first + 1 >= len(banks):
            choices = [[(first, rotation)] for rotation in range(radix)]
        else:
            other = banks[first + 1]
            pair_rotations = range(radix) if self.pairing in ("rotate", "lookahead") else range(1)
            own_rotations = range(radix) if self.pairing == "lookahead" else range(1)
            choices = []
            for own_rotation in own_rotations:
                for rotation in pair_rotations:
                    if all(own[(own_rotation + q) % radix] != other[(rotation + q) % radix] for q in range(radix)):
                        choices.append([(first, own_rotation), (first + 1, rotation)])
            if not choices:
                choices = [[(first, rotation)] for rotation in own_rotations]
        if self.pairing != "lookahead":
            return choices[0]

        # fewest reads that meet a scheduled write
        best = None
        for members in choices:
            meets = sum(1 for q in range(radix)
                        if any(banks[m][(rotation + q) % radix] in blocked(cycle + 1 + q)
                               for m, rotation in members))
            key = (-len(members), meets)
            if best is None or key < best[0]:
                best = (key, members)
        return best[1]

    def run(self, users, trace=None):
        # write banks by bank request cycle: scheduled, granted and held from the cycle before
        scheduled = defaultdict(list)
        held = defaultdict(list)
        reads = {}
        resolved = [0]

        def resolve(upto):
            for request in range(resolved[0], upto):
                used = set(held.pop(request, ())) | set(reads.pop(request, ()))
                for bank in scheduled.pop(request, ()):
                    if bank in used:
                        if self.write_slack == 0:
                            raise AssertionError(f"two writes on bank {bank} in cycle {request}")
                        held[request + 1].append(bank)
                    else:
                        used.add(bank)
            resolved[0] = max(resolved[0], upto)

        def blocked(request):
            if self.write_slack:
                return held.get(request, ())
            return scheduled.get(request, ())

        cycle = 0
        last_input = -10 ** 9
        last_radix = 1
        current = len(users) - 1
        counts = {"write": 0, "single": 0, "radix": 0, "idle": 0}
        passes = []
        while any(user.passes_left() for user in users):
            # pick the next ready user in round-robin order, else wait for the first
            order = [(current + step) % len(users) for step in range(1, len(users) + 1)]
            candidates = [index for index in order if users[index].passes_left()]
            ready = [index for index in candidates if users[index].ready <= cycle]
            if ready:
                current = ready[0]
            else:
                current = min(candidates, key=lambda index: users[index].ready)
                counts["idle"] += users[current].ready - cycle
                cycle = users[current].ready
            user = users[current]
            step = user.shape.passes[user.next_pass]
            swap = step.dimension is not None and self.swap[step.dimension]
            words, _ = model.pass_schedule(user.shape, user.next_pass, swap)
            locations = model.set_word(user.base, words)
            banks = self.bank_map(locations).tolist()
            radix = step.radix

            # radix-change wait keeps the lane output cycles apart
            earliest = last_input + last_radix - radix + 1
            if cycle < earliest:
                counts["radix"] += earliest - cycle
                cycle = earliest
            start = cycle
            pass_stalls = 0
            singles = 0
            last_write = 0
            butterfly = 0
            while butterfly < len(words):
                resolve(cycle + 1)
                members = self.pair_up(banks, butterfly, radix, blocked, cycle)
                butterfly += len(members)
                if len(members) == 1 and butterfly < len(words):
                    singles += 1
                    counts["single"] += 1
                for q in range(radix):
                    wanted = [banks[m][(rotation + q) % radix] for m, rotation in members]
                    resolve(cycle + 1)
                    while any(bank in blocked(cycle + 1) for bank in wanted):
                        counts["write"] += 1
                        pass_stalls += 1
                        cycle += 1
                        resolve(cycle + 1)
                    reads[cycle + 1] = wanted
                    if trace is not None:
                        trace.append((cycle, current, user.next_pass,
                                      [(pair, int(locations[m, (rotation + q) % radix]), (rotation + q) % radix)
                                       for pair, (m, rotation) in enumerate(members)]))
                    cycle += 1
                last_input = cycle - 1
                for q in range(radix):
                    request = (last_input + READ_LATENCY + self.lane_latency + q
                               + WRITE_LATENCY - 1 - self.write_slack)
                    for m, rotation in members:
                        scheduled[request].append(banks[m][(rotation + q) % radix])
                    last_write = request + self.write_slack
            if butterfly != len(words):
                raise AssertionError(f"pass {user.next_pass} of N={user.length} issued {butterfly} of {len(words)} butterflies")
            last_radix = radix
            user.ready = last_write + self.turnaround
            user.done = last_write + 1
            passes.append((current, user.next_pass, step, start, cycle, pass_stalls, singles))
            user.next_pass += 1
        resolve(max(user.done for user in users) + 2)
        finish = max(user.done for user in users)
        return {"cycles": finish, "counts": counts, "passes": passes}


class IdleSet:
    """Drain of the previous symbol and fill of the next one in the idle set.

    The ports move one sample per cycle. The fill writes a word in the cycle after
    its second sample and only while the fill pointer is less than 4,096 samples
    ahead of the drained pointer. The drained pointer passes a user DRAIN_RELEASE
    cycles after the read of its last sample. A drain read on the bank of a fill
    write waits a cycle.
    """

    def __init__(self, bank_map=bank_low):
        self.bank_map = bank_map

    def run(self, lengths, start=0):
        total = sum(lengths)
        drain = []
        base = start
        for length in lengths:
            words, _ = model.drain_schedule(model.shape_of(length))
            drain.append(model.set_word(base % model.SET_SAMPLES, words).tolist())
            base += length
        fill_start = start + total
        ends = []
        position = start
        for length in lengths:
            position += length
            ends.append(position)

        drained = start
        releases = []
        user = 0
        k = 0
        fill = fill_start
        fill_write = None
        cycle = 0
        drain_done = 0
        fill_done = 0
        stalls = 0
        blocked = 0
        while user < len(lengths) or fill < fill_start + total or fill_write is not None:
            while releases and releases[0][0] <= cycle:
                drained = releases.pop(0)[1]
            write_bank = None
            if fill_write is not None and fill_write[0] == cycle:
                write_bank = self.bank_map(fill_write[1])
                if fill == fill_start + total:
                    fill_done = cycle + 1
                fill_write = None

            # drain read, after the fill write on its bank
            if user < len(lengths):
                word = drain[user][k]
                if self.bank_map(word) == write_bank:
                    stalls += 1
                else:
                    k += 1
                    if k == lengths[user]:
                        releases.append((cycle + DRAIN_RELEASE, ends[user]))
                        user += 1
                        k = 0
                        if user == len(lengths):
                            drain_done = cycle + 1

            # fill beat behind the drained pointer
            if fill < fill_start + total:
                if fill - drained < model.SET_SAMPLES:
                    fill += 1
                    if fill % 2 == 0:
                        fill_write = (cycle + 1, ((fill - 2) // 2) % model.SET_WORDS)
                else:
                    blocked += 1
            cycle += 1
        return {"cycles": max(drain_done, fill_done), "drain": drain_done, "fill": fill_done,
                "stalls": stalls, "blocked": blocked}


def pack_users(lengths, start=0):
    users = []
    base = start
    for length in lengths:
        users.append(User(length, base % model.SET_SAMPLES))
        base += length
    return users


def lone_user(length, **options):
    return Kernel(**options).run(pack_users([length]))


MIXES = [
    ("16 users of 180", [180] * 16),
    ("9 users of 360", [360] * 9),
    ("2700 and 8 users of 72", [2700] + [72] * 8),
    ("10 users of 324", [324] * 10),
]


def describe(options):
    text = f"bank {options.get('map_name', 'W[2:0]')}, pairing {options.get('pairing', 'rotate')}"
    if options.get("write_slack"):
        text += ", writes may wait a cycle"
    if any(options.get("swap", ())):
        text += ", inner dimension swapped for " + "".join(
            name for name, swapped in zip(("n1' ", "n2 ", "n3 "), options["swap"]) if swapped).strip()
    return text


def kernel_options(options):
    return {key: value for key, value in options.items() if key != "map_name"}


def report_3240(options):
    result = lone_user(3240, **kernel_options(options))
    counts = result["counts"]
    print(f"N=3240 ({describe(options)}): {len(result['passes'])} passes, {counts['write']} stall cycles, "
          f"{counts['single']} single slots, {result['cycles']} cycles against {TARGET_3240}", flush=True)
    return result


def report_passes(result):
    for user, index, step, start, end, stalls, singles in result["passes"]:
        print(f"    pass {index} ({step}): cycles {start} to {end}, {stalls} stall cycles, "
              f"{singles} single slots", flush=True)


def report_lone(options):
    print(f"lone users at {LANES} lanes ({describe(options)})", flush=True)
    print(f"  {'N':>5} {'passes':>6} {'stalls':>6} {'single':>6} {'cycles':>6}", flush=True)
    worst = (0, 0)
    for length in model.SHAPES:
        result = lone_user(length, **kernel_options(options))
        counts = result["counts"]
        passes = len(result["passes"])
        print(f"  {length:>5} {passes:>6} {counts['write']:>6} {counts['single']:>6} {result['cycles']:>6}", flush=True)
        worst = max(worst, (result["cycles"], length))
    print(f"  slowest lone length {worst[1]}: {worst[0]} cycles against the budget of {BUDGET}", flush=True)
    return worst


def report_mixes(options):
    print(f"testbench mixes ({describe(options)})", flush=True)
    print(f"  {'mix':<24} {'kernel':>6} {'stalls':>6} {'radix':>6} {'drain':>6} {'fill':>6} {'period':>6}  "
          f"budget {BUDGET}", flush=True)
    results = []
    for name, lengths in MIXES:
        kernel = Kernel(**kernel_options(options)).run(pack_users(lengths))
        idle = IdleSet(options.get("bank_map", bank_low)).run(lengths)
        period = max(kernel["cycles"], idle["cycles"]) + SWAP_CYCLES
        verdict = "meets" if period <= BUDGET else "misses"
        print(f"  {name:<24} {kernel['cycles']:>6} {kernel['counts']['write']:>6} {kernel['counts']['radix']:>6} "
              f"{idle['drain']:>6} "
              f"{idle['fill']:>6} {period:>6}  {verdict}", flush=True)
        results.append((name, kernel["cycles"], period))
    return results


def configurations():
    for name, bank_map in BANK_MAPS.items():
        for pairing in ("rotate", "lookahead"):
            for slack in (0, 1):
                yield {"map_name": name, "bank_map": bank_map, "pairing": pairing, "write_slack": slack}


def report_comparison():
    print("bank maps and issue rules: N=3240, slowest lone length, slowest mix (kernel cycles)", flush=True)
    for options in configurations():
        lone = lone_user(3240, **kernel_options(options))
        worst = max((lone_user(length, **kernel_options(options))["cycles"], length) for length in model.SHAPES)
        mixes = max(Kernel(**kernel_options(options)).run(pack_users(lengths))["cycles"] for _, lengths in MIXES)
        print(f"  {describe(options):<70} {lone['cycles']:>6} ({lone['counts']['write']:>4} stalls) "
              f"{worst[0]:>6} (N={worst[1]}) {mixes:>6}", flush=True)


def report_trace(length, options):
    trace = []
    Kernel(**kernel_options(options)).run(pack_users([length]), trace)
    print(f"# issue trace of a lone user of {length} at base 0 ({describe(options)})")
    print("# cycle pass pair word element ...")
    for cycle, user, index, reads in trace:
        print(cycle, index, " ".join(f"{pair} {word} {element}" for pair, word, element in reads))


def main():
    parser = argparse.ArgumentParser(description="Ester-DFT cycle model")
    parser.add_argument("--lane-latency", type=int, default=LANE_LATENCY, help="cycles from last input to output 0")
    parser.add_argument("--bank-map", choices=list(BANK_MAPS), default="W[2:0]")
    parser.add_argument("--pairing", choices=["spec", "rotate", "lookahead"], default="rotate")
    parser.add_argument("--write-slack", type=int, choices=[0, 1], default=0)
    parser.add_argument("--swap", default="000", help="three flags, inner dimension swapped in n1', n2, n3 passes")
    parser.add_argument("--compare", action="store_true", help="compare bank maps and issue rules")
    parser.add_argument("--trace", type=int, metavar="N", help="print the issue trace of a lone user")
    arguments = parser.parse_args()
    options = {
        "map_name": arguments.bank_map,
        "bank_map": BANK_MAPS[arguments.bank_map],
        "pairing": arguments.pairing,
        "write_slack": arguments.write_slack,
        "lane_latency": arguments.lane_latency,
        "swap": tuple(flag == "1" for flag in arguments.swap),
    }
    if arguments.trace:
        report_trace(arguments.trace, options)
        return 0

    # headline figure first
    result = report_3240(options)
    report_passes(result)
    for name, bank_map in BANK_MAPS.items():
        if name != arguments.bank_map:
            report_3240(dict(options, map_name=name, bank_map=bank_map))

    report_lone(options)
    report_mixes(options)
    if arguments.compare:
        report_comparison()
    return 0


if __name__ == "__main__":
    sys.exit(main())
