#!/usr/bin/env python3
"""Reservation table of the tone lane: start cycles and multipliers of every operation."""

import argparse
import sys
from pathlib import Path

PERIOD = 32
LANE_OUT_LIMIT = 62
MULTIPLIER_CHOICES = range(4, 9)
NODE_LIMIT = 3000
SURVEY_NODE_LIMIT = 1000
STARTS = 4
MAPPINGS = 3
ROOT = Path(__file__).resolve().parent.parent
DOC = ROOT / "doc" / "lane_schedule.rst"

# First cycles of the interpolated estimates of layer 0 and 1 in lane registers. Beams 2 and 3
# come two cycles later, when a Gram or matched-filter operation reads them.
H0_READY = 11
H1_READY = 12

# Cycles from the start of a Gram or matched-filter operation to its sum in the lane register:
# products of beam 3 in cycle start + 6, their pair sum, then the accumulation
SUM_READY = 8

# Cycles from the start of an adjugate operation to nar(u, q, 18) in its lane register:
# products in cycle start + 3, carry-save row, sum in two halves, bias, shift, saturation
ADJUGATE_READY = 9


class Task:
    """One operation with a fixed reservation table relative to its start."""

    def __init__(self, name, text, products=(), units=(), after=(), within=(),
                 earliest=0, latest=99, outputs=()):
        self.name = name
        self.text = text
        self.products = list(products)
        self.units = list(units)
        self.after = list(after)
        self.within = list(within)
        self.earliest = earliest
        self.latest = latest
        self.outputs = list(outputs)
        self.roles = sorted({role for role, _, _, _ in self.products})
        self.role_offsets = {role: sorted({offset for r, offset, _, _ in self.products if r == role})
                             for role in self.roles}


def lane_tasks():
    tasks = []

    # Gram matrix and matched filter, two products a cycle for four cycles
    gram = [
        ("gram_a", "A' = sigma2 + sum |H0|^2", ("H0I", "H0I"), ("H0Q", "H0Q"), H0_READY, 0),
        ("gram_d", "D' = sigma2 + sum |H1|^2", ("H1I", "H1I"), ("H1Q", "H1Q"), H1_READY, 0),
        ("gram_ci", "C.I = sum I0 I1 + Q0 Q1", ("H0I", "H1I"), ("H0Q", "H1Q"), H1_READY, 0),
        ("gram_cq", "C.Q = sum I0 Q1 - Q0 I1", ("H0I", "H1Q"), ("H0Q", "H1I"), H1_READY, 0),
        ("match_0i", "M0.I = sum I0 yI + Q0 yQ", ("H0I", "yI"), ("H0Q", "yQ"), H0_READY, 1),
        ("match_0q", "M0.Q = sum I0 yQ - Q0 yI", ("H0I", "yQ"), ("H0Q", "yI"), H0_READY, 1),
        ("match_1i", "M1.I = sum I1 yI + Q1 yQ", ("H1I", "yI"), ("H1Q", "yQ"), H1_READY, 1),
        ("match_1q", "M1.Q = sum I1 yQ - Q1 yI", ("H1I", "yQ"), ("H1Q", "yI"), H1_READY, 1),
    ]
    for name, text, first, second, ready, uses_y in gram:
        # The last beam is read in cycle start + 3 and y stays until cycle 35
        latest = 32 if uses_y else 38
        products = []
        for role, (a, b) in enumerate((first, second)):
            for beam in range(4):
                products.append((role, beam, f"{a}{beam}", f"{b}{beam}"))
        tasks.append(Task(name, text, products, earliest=ready, latest=latest))

    gram_names = [name for name, *_ in gram[:4]]
    match_names = [name for name, *_ in gram[4:]]

    tasks.append(Task("block_shift", "sh from the leading one of A' | D'",
                      after=[("gram_a", SUM_READY), ("gram_d", SUM_READY)],
                      within=[("gram_a", SUM_READY + 28), ("gram_d", SUM_READY + 28)]))
    tasks.append(Task("scale_gram", "a, d, c, s2 = rnd(., sh) and saturate",
                      units=[("block_narrow", 0)],
                      after=[("block_shift", 2)] + [(name, SUM_READY) for name in gram_names],
                      within=[("block_shift", 31)] + [(name, SUM_READY + 28) for name in gram_names]))
    tasks.append(Task("scale_match", "m0, m1 = nar(., sh, 18)",
                      units=[("block_narrow", 0)],
                      after=[("block_shift", 1)] + [(name, SUM_READY) for name in match_names],
                      within=[("block_shift", 31)] + [(name, SUM_READY + 28) for name in match_names]))

    tasks.append(Task("det", "det = a d - c.I^2 - c.Q^2",
                      [(0, 0, "a", "d"), (1, 0, "cI", "cI"), (2, 0, "cQ", "cQ")],
                      after=[("scale_gram", 3)], within=[("scale_gram", 34)]))
    tasks.append(Task("den", "den0 = s2 d, den1 = s2 a",
                      [(0, 0, "s2", "d"), (1, 0, "s2", "a")],
                      after=[("scale_gram", 3)], within=[("scale_gram", 34)]))

    # Normalise and seed, then two Newton-Raphson steps of two products each
    for key, source, text in (("det", ("det", 4), "det"), ("0", ("den", 4), "den0"), ("1", ("den", 4), "den1")):
        name = f"recip_{key}"
        f, r = f"f_{key}", f"r_{key}"
        tasks.append(Task(f"{name}_seed", f"p, f and the seed of {text}", units=[("normalise", 0)],
                          after=[source], within=[(source[0], 35)]))
        tasks.append(Task(f"{name}_g1", f"g = nar(2^34 - f r, 17, 18) of {text}", [(0, 0, f, r)],
                          [("correction", 3)], after=[(f"{name}_seed", 4)], within=[(f"{name}_seed", 35)]))
        tasks.append(Task(f"{name}_r1", f"r = usat(rnd(r g, 16), 17) of {text}", [(0, 0, "g_" + key, r)],
                          [("refine", 3)], after=[(f"{name}_g1", 4)], within=[(f"{name}_seed", 35)]))
        tasks.append(Task(f"{name}_g2", f"second g of {text}", [(0, 0, f, r)],
                          [("correction", 3)], after=[(f"{name}_r1", 4)], within=[(f"{name}_seed", 35)]))
        tasks.append(Task(f"{name}_r2", f"second r of {text}", [(0, 0, "g_" + key, r)],
                          [("refine", 3)], after=[(f"{name}_g2", 4)],
                          within=[(f"{name}_seed", 35), (f"{name}_g1", 35)]))

    # Adjugate terms, each first minus second plus third (nQ holds -c.Q), then narrowed by q = p - 15
    adjugate = [
        ("adj_0i", "u0.I = d m0.I - c.I m1.I + c.Q m1.Q", [("d", "m0I"), ("cI", "m1I"), ("cQ", "m1Q")]),
        ("adj_0q", "u0.Q = d m0.Q - c.I m1.Q + (-c.Q) m1.I", [("d", "m0Q"), ("cI", "m1Q"), ("nQ", "m1I")]),
        ("adj_1i", "u1.I = a m1.I - c.I m0.I + (-c.Q) m0.Q", [("a", "m1I"), ("cI", "m0I"), ("nQ", "m0Q")]),
        ("adj_1q", "u1.Q = a m1.Q - c.I m0.Q + c.Q m0.I", [("a", "m1Q"), ("cI", "m0Q"), ("cQ", "m0I")]),
    ]
    for name, text, pairs in adjugate:
        products = [(role, 0, a, b) for role, (a, b) in enumerate(pairs)]
        tasks.append(Task(name, text + ", then nar(., q, 18)", products, [("adjugate_narrow", 3)],
                          after=[("scale_gram", 3), ("scale_match", 3), ("recip_det_seed", 5 - ADJUGATE_READY)],
                          within=[("scale_gram", 34), ("scale_match", 34),
                                  ("recip_det_seed", 34 - ADJUGATE_READY)]))

    for layer in range(2):
        tasks.append(Task(f"scale_{layer}", f"X{layer} = nar(nar(u{layer}, q, 18) r, 19, 16)",
                          [(0, 0, f"uq{layer}I", "r_det"), (1, 0, f"uq{layer}Q", "r_det")],
                          [("scale_narrow", 3)],
                          after=[("recip_det_r2", 4), (f"adj_{layer}i", ADJUGATE_READY),
                                 (f"adj_{layer}q", ADJUGATE_READY)],
                          within=[("recip_det_seed", 35), (f"adj_{layer}i", ADJUGATE_READY + 31),
                                  (f"adj_{layer}q", ADJUGATE_READY + 31)]))
        tasks.append(Task(f"derotate_{layer}", f"Xr{layer} = X{layer} (cs, -sn), nar(., 15, 16)",
                          [(0, 0, f"X{layer}I", f"cos{layer}"), (1, 0, f"X{layer}Q", f"sin{layer}"),
                           (2, 0, f"X{layer}Q", f"cos{layer}"), (3, 0, f"X{layer}I", f"sin{layer}")],
                          [("derotate_narrow", 3)],
                          after=[(f"scale_{layer}", 4)], within=[(f"scale_{layer}", 35)],
                          outputs=[(f"out_layer{layer}", 6)]))
        tasks.append(Task(f"sinr_{layer}", f"v = f r_{layer}, sinr{layer} = usat(rnd(v, k) - 16, 16)",
                          [(0, 0, "f_det", f"r_{layer}")], [("sinr_narrow", 3)],
                          after=[(f"recip_{layer}_r2", 4), ("recip_det_seed", 4)],
                          within=[(f"recip_{layer}_seed", 31), ("recip_det_seed", 31)],
                          outputs=[(f"out_sinr{layer}", 7)]))
    return tasks


class Problem:
    """Tasks as nodes of a constraint graph t_j - t_i >= w, with an origin and the output cycle."""

    def __init__(self, tasks):
        self.tasks = tasks
        self.index = {task.name: k + 1 for k, task in enumerate(tasks)}
        self.origin = 0
        self.out = len(tasks) + 1
        size = len(tasks) + 2
        edges = []
        for task in tasks:
            k = self.index[task.name]
            edges.append((self.origin, k, task.earliest))
            edges.append((k, self.origin, -task.latest))
            for name, gap in task.after:
                edges.append((self.index[name], k, gap))
            for name, gap in task.within:
                edges.append((k, self.index[name], -gap))
            for _, offset in task.outputs:
                edges.append((k, self.out, offset))
                edges.append((self.out, k, -(offset + PERIOD - 1)))
        edges.append((self.out, self.origin, -LANE_OUT_LIMIT))

        # Longest paths (Floyd), section 3.1.1 of the paper
        none = -10 ** 6
        a = [[none] * size for _ in range(size)]
        for i in range(size):
            a[i][i] = 0
        for i, j, w in edges:
            a[i][j] = max(a[i][j], w)
        for k in range(size):
            for i in range(size):
                if a[i][k] == none:
                    continue
                for j in range(size):
                    if a[k][j] != none and a[i][k] + a[k][j] > a[i][j]:
                        a[i][j] = a[i][k] + a[k][j]
        if any(a[i][i] > 0 for i in range(size)):
            raise SystemExit("lane_schedule: the dependences and lifetimes contradict each other")
        self.a = a
        self.bound = a[self.origin][self.out]
        self.topological = []
        while len(self.topological) < len(tasks):
            done = {task.name for task in self.topological}
            ready = [task for task in tasks if task.name not in done
                     and all(name in done for name, _ in task.after)]
            self.topological.append(min(ready, key=lambda task: (a[self.origin][self.index[task.name]],
                                                                 self.index[task.name])))

        # Tasks within two cycles of the critical path first, in time order. The
        # others follow as a list schedule: of those whose predecessors are
        # ordered, the one with the least slack.
        def slack(task):
            k = self.index[task.name]
            return min(-a[k][self.origin], self.bound - a[k][self.out]) - a[self.origin][k]
        self.slack = {task.name: slack(task) for task in tasks}

        def time(task):
            return a[self.origin][self.index[task.name]]
        self.order = sorted((task for task in tasks if self.slack[task.name] <= 2),
                            key=lambda task: (time(task), self.index[task.name]))
        ordered = {task.name for task in self.order}
        while len(self.order) < len(tasks):
            ready = [task for task in tasks if task.name not in ordered
                     and all(name in ordered for name, _ in task.after)]
            task = min(ready, key=lambda task: (self.slack[task.name], time(task), self.index[task.name]))
            self.order.append(task)
            ordered.add(task.name)

    def window(self, task, start, deadline):
        """Earliest and latest start of a task from the placed ones and the output deadline."""
        a = self.a
        k = self.index[task.name]
        low = a[self.origin][k]
        high = -a[k][self.origin]
        for name, t in start.items():
            j = self.index[name]
            low = max(low, t + a[j][k])
            high = min(high, t - a[k][j])
        high = min(high, deadline - a[k][self.out])
        return low, high

    def lower_bound(self, start):
        bound = self.bound
        for name, t in start.items():
            bound = max(bound, t + self.a[self.index[name]][self.out])
        return bound

    def feasible(self, start, deadline):
        for task in self.tasks:
            if task.name not in start:
                low, high = self.window(task, start, deadline)
                if low > high:
                    return False
        return True


class Schedule:
    """Placed tasks, the busy slots of every resource and the operand sources of every port."""

    def __init__(self, problem, multipliers):
        self.problem = problem
        self.multipliers = multipliers
        self.start = {}
        self.assign = {}
        self.busy_multipliers = [0] * PERIOD
        self.busy_units = {}
        self.sources = {(m, port): {} for m in range(multipliers) for port in range(2)}
        self.uses = [0] * multipliers
        self.cost = 0

    def units_free(self, task, t):
        return all(not self.busy_units.get(unit, 0) >> ((t + offset) % PERIOD) & 1
                   for unit, offset in task.units)

    def free_masks(self, task, t):
        everything = (1 << self.multipliers) - 1
        masks = []
        for role in task.roles:
            busy = 0
            for offset in task.role_offsets[role]:
                busy |= self.busy_multipliers[(t + offset) % PERIOD]
            masks.append(everything & ~busy)
        return masks

    def fits(self, task, t):
        """Whether the task could start at t, with some choice of multipliers."""
        if not self.units_free(task, t):
            return False

        def match(masks, taken):
            if not masks:
                return True
            free = masks[0] & ~taken
            while free:
                bit = free & -free
                if match(masks[1:], taken | bit):
                    return True
                free ^= bit
            return False
        return match(self.free_masks(task, t), 0)

    def mappings(self, task, t, keep):
        """The cheapest multiplier choices for the task's roles at start t.

        Unused multipliers are alike, so a role takes a fresh one only as the
        lowest fresh one left.
        """
        masks = self.free_masks(task, t)
        needs = [[(port, source) for r, _, a, b in task.products if r == role
                  for port, source in enumerate((a, b))] for role in task.roles]
        found = []

        def extend(depth, chosen, added):
            if depth == len(task.roles):
                found.append((len(added), tuple(chosen)))
                return
            fresh = next((n for n in range(self.multipliers) if self.uses[n] == 0 and n not in chosen), None)
            for m in range(self.multipliers):
                if not masks[depth] >> m & 1 or m in chosen:
                    continue
                if self.uses[m] == 0 and m != fresh:
                    continue
                new = added | {(m, port, source) for port, source in needs[depth]
                               if source not in self.sources[(m, port)]}
                chosen.append(m)
                extend(depth + 1, chosen, new)
                chosen.pop()

        extend(0, [], frozenset())
        found.sort()
        return [(cost, dict(zip(task.roles, chosen))) for cost, chosen in found[:keep]]

    def forward_bound(self, deadline):
        """Latency bound from the earliest start that each open task fits in after the
        earliest starts of its predecessors, None if a task fits nowhere."""
        problem = self.problem
        earliest = dict(self.start)
        bound = problem.lower_bound(self.start)
        for task in problem.topological:
            if task.name in self.start:
                continue
            low, high = problem.window(task, self.start, deadline)
            for name, gap in task.after:
                low = max(low, earliest[name] + gap)
            t = next((t for t in range(low, high + 1) if self.fits(task, t)), None)
            if t is None:
                return None
            earliest[task.name] = t
            bound = max(bound, t + problem.a[problem.index[task.name]][problem.out])
        return bound

    def place(self, task, t, mapping):
        self.start[task.name] = t
        self.assign[task.name] = mapping
        for unit, offset in task.units:
            self.busy_units[unit] = self.busy_units.get(unit, 0) | 1 << ((t + offset) % PERIOD)
        for role, offset, a, b in task.products:
            m = mapping[role]
            self.busy_multipliers[(t + offset) % PERIOD] |= 1 << m
            self.uses[m] += 1
            for port, source in enumerate((a, b)):
                count = self.sources[(m, port)].get(source, 0)
                if count == 0:
                    self.cost += 1
                self.sources[(m, port)][source] = count + 1

    def remove(self, task):
        t = self.start.pop(task.name)
        mapping = self.assign.pop(task.name)
        for unit, offset in task.units:
            self.busy_units[unit] &= ~(1 << ((t + offset) % PERIOD))
        for role, offset, a, b in task.products:
            m = mapping[role]
            self.busy_multipliers[(t + offset) % PERIOD] &= ~(1 << m)
            self.uses[m] -= 1
            for port, source in enumerate((a, b)):
                self.sources[(m, port)][source] -= 1
                if self.sources[(m, port)][source] == 0:
                    del self.sources[(m, port)][source]
                    self.cost -= 1

    def options(self, task, deadline, starts, keep):
        """Feasible starts and multiplier choices, earliest first, then cheapest."""
        low, high = self.problem.window(task, self.start, deadline)
        found = []
        for t in range(low, high + 1):
            if not self.units_free(task, t):
                continue
            if task.roles:
                choices = self.mappings(task, t, keep)
            else:
                choices = [(0, {})]
            for cost, mapping in choices:
                found.append((t, cost, mapping))
            if len({t for t, _, _ in found}) >= starts:
                break
        return found

    def busy_slots(self, resource):
        if resource[0] == "mul":
            return [slot for slot in range(PERIOD) if self.busy_multipliers[slot] >> resource[1] & 1]
        return [slot for slot in range(PERIOD) if self.busy_units.get(resource, 0) >> slot & 1]

    def lane_out(self):
        return max(self.start[task.name] + offset
                   for task in self.problem.tasks for _, offset in task.outputs)


def greedy(problem, multipliers):
    """Greedy scheduling: each task at its smallest start that respects the forbidden distances."""
    schedule = Schedule(problem, multipliers)
    for task in problem.order:
        placed = False
        for t, _, mapping in schedule.options(task, LANE_OUT_LIMIT, PERIOD, 1):
            schedule.place(task, t, mapping)
            if problem.feasible(schedule.start, LANE_OUT_LIMIT):
                placed = True
                break
            schedule.remove(task)
        if not placed:
            return None
    return schedule


def branch_and_bound(problem, multipliers, first, limit):
    """Depth-first search over starts and multipliers, bounded by (latency, operand sources)."""
    best = {"key": (LANE_OUT_LIMIT + 1, 0), "start": None, "assign": None}
    if first:
        best = {"key": (first.lane_out(), first.cost), "start": dict(first.start), "assign": dict(first.assign)}
    schedule = Schedule(problem, multipliers)
    nodes = 0
    complete = True

    def visit(depth):
        nonlocal nodes, complete
        if nodes >= limit:
            complete = False
            return
        nodes += 1
        if depth == len(problem.order):
            key = (schedule.lane_out(), schedule.cost)
            if key < best["key"]:
                best["key"] = key
                best["start"] = dict(schedule.start)
                best["assign"] = dict(schedule.assign)
            return
        task = problem.order[depth]
        deadline = min(best["key"][0], LANE_OUT_LIMIT)

        # Children in the order of their bound, so that the first dive is already good
        children = []
        for t, _, mapping in schedule.options(task, deadline, STARTS, MAPPINGS):
            schedule.place(task, t, mapping)
            if problem.feasible(schedule.start, deadline):
                bound = schedule.forward_bound(deadline)
                if bound is not None and (bound, schedule.cost) < best["key"]:
                    children.append((bound, schedule.cost, t, sorted(mapping.items())))
            schedule.remove(task)
        for bound, cost, t, mapping in sorted(children):
            if (bound, cost) >= best["key"]:
                break
            schedule.place(task, t, dict(mapping))
            visit(depth + 1)
            schedule.remove(task)

    visit(0)
    if best["start"] is None:
        return None, nodes, complete
    result = Schedule(problem, multipliers)
    for task in problem.order:
        result.place(task, best["start"][task.name], best["assign"][task.name])
    return result, nodes, complete


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def operation_rows(schedule):
    rows = []
    for task in sorted(schedule.problem.tasks, key=lambda task: (schedule.start[task.name], task.name)):
        mapping = schedule.assign[task.name]
        multipliers = " ".join(str(mapping[role]) for role in task.roles) or "-"
        groups = []
        for role in task.roles:
            pairs = [(a, b) for r, _, a, b in task.products if r == role]
            if len(pairs) == 4:
                # One beam a cycle
                a, b = pairs[0]
                groups.append(f"{a[:-1]}[b]*{b[:-1]}[b]")
            else:
                groups.append(" ".join(dict.fromkeys(f"{a}*{b}" for a, b in pairs)))
        rows.append((task.name, multipliers, schedule.start[task.name], ", ".join(groups) or "-", task.text))
    return rows


def slot_rows(schedule):
    rows = []
    for m in range(schedule.multipliers):
        slots = schedule.busy_slots(("mul", m))
        rows.append((m, len(slots), " ".join(str(slot) for slot in slots)))
    return rows


UNITS = {
    "block_narrow": "rnd(., sh) and saturation of four sums (and sigma2), three stages",
    "normalise": "p = bitlen, f and the seed, four stages",
    "correction": "g = nar(2^34 - f r, 17, 18), one stage",
    "refine": "r = usat(rnd(r g, 16), 17), one stage",
    "adjugate_narrow": "sum of three products in halves, then nar(., q, 18), six stages",
    "scale_narrow": "nar(., 19, 16) of two products, one stage",
    "derotate_narrow": "two sums in halves, then nar(., 15, 16), three stages",
    "sinr_narrow": "rnd(v, k) in halves, subtraction of 16 and usat, four stages",
}

FIXED = [
    (3, "``grid_data`` into the beam register ``y``"),
    (4, "``est_data``, Ha of layer 0"),
    (5, "``est_data``, Ha of layer 1"),
    (6, "``est_data``, Hb of layer 0"),
    (7, "``est_data``, Hb of layer 1"),
    (7, "interpolation of layer 0, beams 0 and 1"),
    (8, "interpolation of layer 1, beams 0 and 1"),
    (9, "interpolation of layer 0, beams 2 and 3"),
    (10, "interpolation of layer 1, beams 2 and 3"),
    (10, "``H0`` of beams 0 and 1 loaded"),
    (11, "``H1`` of beams 0 and 1 loaded"),
    (12, "``H0`` of beams 2 and 3 loaded"),
    (13, "``H1`` of beams 2 and 3 loaded"),
]


def unit_rows(schedule):
    rows = []
    for unit in sorted(UNITS):
        slots = schedule.busy_slots(unit)
        rows.append((unit, " ".join(str(slot) for slot in slots), UNITS[unit]))
    return rows


def write_doc(schedule, nodes, complete, survey, bound):
    lane_out = schedule.lane_out()
    outputs = sorted((schedule.start[task.name] + offset - 1, name)
                     for task in schedule.problem.tasks for name, offset in task.outputs)
    lines = [
        ".. Generated by scripts/lane_schedule.py, do not edit.",
        "",
        "==================",
        "Tone lane schedule",
        "==================",
        "",
        "This table fixes, for every operation of one tone in ``tone_lane``, its",
        "start cycle and the multipliers that it uses. Cycle 0 is the cycle of",
        "``start``, in which the tone's grid word is at the SRAM pins. A tone",
        "enters a lane at most once in 32 cycles and always a multiple of 32",
        "cycles after the lane's previous tone, so two tones overlap. Each",
        "multiplier and each shared unit is therefore used at most once in every",
        "slot modulo 32.",
        "",
        "A product started in cycle ``t`` loads the operand registers of its",
        "multiplier at the end of cycle ``t``. The multiplier forms four 9x9",
        "partial products in cycle ``t+1`` and their sum in cycle ``t+2``, so the",
        "product is in the product register in cycle ``t+3``.",
        "",
        "Result",
        "======",
        "",
    ]
    lines += table(("quantity", "value"), [
        ("``LANE_OUT``", lane_out),
        ("lane latency ``L`` with the output stage", lane_out + 2),
        ("multipliers", schedule.multipliers),
        ("products per tone", sum(len(task.products) for task in schedule.problem.tasks)),
        ("operand sources over all multiplier ports", schedule.cost),
    ])
    lines += [
        "",
        "Fixed cycles",
        "============",
        "",
        "The captures and the interpolation do not use a multiplier and run at",
        "fixed cycles. A register loaded in cycle ``t`` holds its value from",
        "cycle ``t+1``. The interpolation takes four parts a cycle, in four",
        "stages. ``mode``, ``sigma2`` and the rotations must be stable while a",
        "tone is in the lane.",
        "",
    ]
    lines += table(("cycle", "event"), FIXED + [
        (cycle, f"``{name}`` loaded") for cycle, name in outputs] + [
        (lane_out - 1, "``out_valid`` loaded, high in cycle ``LANE_OUT``")])
    lines += [
        "",
        "Each output register is loaded once per tone, in the cycle above, and",
        "keeps its value until the next tone loads it. Outside the cycle of",
        "``out_valid`` the outputs are don't-care.",
        "",
        "Operations",
        "==========",
        "",
        "The multipliers are listed in the order of the operation's products.",
        "A Gram or matched-filter operation runs beam ``b`` in cycle ``start + b``.",
        "The operands name the lane registers: ``H0``, ``H1`` and ``y`` with I",
        "and Q per beam, ``nQ`` for ``-c.Q``, ``uq`` for ``nar(u, q, 18)``, and",
        "``f``, ``g`` and ``r`` per reciprocal.",
        "",
    ]
    lines += table(("operation", "multipliers", "start", "operands", "computes"), operation_rows(schedule))
    lines += ["", "Multiplier slots", "================", ""]
    lines += table(("multiplier", "uses", "slots modulo 32"), slot_rows(schedule))
    lines += [
        "",
        "Shared units",
        "============",
        "",
        "The slot of a shared unit is the slot of its first stage. Its later",
        "stages follow in the next cycles.",
        "",
    ]
    lines += table(("unit", "slots modulo 32", "function"), unit_rows(schedule))
    lines += [
        "",
        "Method",
        "======",
        "",
        "Each operation is a task with a reservation table over the multipliers",
        "and the shared units, after Cherif, Darte, Feautrier, reservation-table",
        "scheduling, section 2.2. Two tasks that use one resource at offsets",
        "``d_i`` and ``d_j`` must not start at a distance ``t_i - t_j`` congruent",
        "to ``d_j - d_i`` modulo 32. Dependences and operand lifetimes are",
        "inequalities ``t_j - t_i >= w``, and their longest paths (Floyd) give",
        "each task its window.",
        "",
        "The greedy scheduler first places the tasks within two cycles of the",
        "critical path in time order, then the others in list order by slack,",
        "each at its smallest start that fits its window and the forbidden",
        "distances. The branch-and-bound searches the starts and the multiplier",
        "assignment, with a bound from the earliest start at which each open",
        "task still fits, for the smallest ``LANE_OUT`` and then the fewest",
        "operand sources over all multiplier ports.",
        "",
        f"The dependence bound, without resource limits, is {bound}. The table",
        "below gives ``LANE_OUT`` for each multiplier count, from the greedy",
        f"scheduler and from a search of {SURVEY_NODE_LIMIT} nodes.",
        "",
    ]
    lines += table(("multipliers", "greedy", "search"), survey)
    lines += [
        "",
        f"The lane uses {schedule.multipliers} multipliers, the smallest count whose",
        "schedule is at most two cycles longer than the best of the survey. The",
        f"final search visited {nodes} nodes"
        + (" and completed." if complete else f" and stopped at its limit of {NODE_LIMIT}."),
        "",
    ]
    return "\n".join(lines)


def solve():
    problem = Problem(lane_tasks())
    survey = []
    found = {}
    for multipliers in MULTIPLIER_CHOICES:
        first = greedy(problem, multipliers)
        result, _, _ = branch_and_bound(problem, multipliers, first, SURVEY_NODE_LIMIT)
        found[multipliers] = result
        survey.append((multipliers, first.lane_out() if first else "none", result.lane_out() if result else "none"))
    best = min(result.lane_out() for result in found.values() if result)
    chosen = min(m for m, result in found.items() if result and result.lane_out() <= best + 2)
    schedule, nodes, complete = branch_and_bound(problem, chosen, greedy(problem, chosen), NODE_LIMIT)
    return schedule, nodes, complete, survey, problem.bound


def seed_table():
    def rdiv(a, b):
        return (2 * a + b) // (2 * b)
    return [min((1 << 17) - 1, rdiv(1 << 33, (1 << 16) + 1024 * i + 512)) for i in range(64)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare doc/lane_schedule.rst instead of writing it")
    parser.add_argument("--seeds", action="store_true", help="print the reciprocal seed table as case items")
    args = parser.parse_args()

    if args.seeds:
        for i, value in enumerate(seed_table()):
            print(f"      6'd{i}: seed = 17'd{value};")
        return 0

    schedule, nodes, complete, survey, bound = solve()
    for row in operation_rows(schedule):
        print(f"{row[0]:15s} mul {row[1]:8s} start {row[2]:3d}  {row[3]}")
    for m, uses, slots in slot_rows(schedule):
        print(f"multiplier {m}: {uses:2d} uses, slots {slots}")
    print(f"LANE_OUT {schedule.lane_out()}, {schedule.multipliers} multipliers, "
          f"{schedule.cost} operand sources, {nodes} nodes")

    text = write_doc(schedule, nodes, complete, survey, bound)
    if args.check:
        if DOC.read_text() != text:
            print("lane_schedule: doc/lane_schedule.rst differs from the generator", file=sys.stderr)
            return 1
        return 0
    DOC.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
