#!/usr/bin/env python3
"""Hold delay cells by end point, mode, corner and cell, from hold_census.tcl.

Reads the files that scripts/hold_census.tcl writes for one level (one a
corner, corner role and mode) and prints reStructuredText tables:

* cells by the kind of end point whose worst hold path holds them, by the
  mode whose timing reaches them, and by cell;
* end points with hold cells that would miss hold without them, at FF and
  at SS (the corner that asks for them);
* the same end points at FF timed with the fast corner's own derates and
  with the slow corner's, which the flow's repair uses, and the cells that
  the difference would free at the given repair margin.

A cell on the worst hold path of several end points is bound to the one
with the least slack. The cells an end point could give up are those bound
to it, smallest delay first, while its slack stays at the margin or above;
this is an estimate, since removing a cell also moves the slack of other
end points behind it. Any unreadable line, a missing session or a level
without hold cells fails the script.
"""

import argparse
import collections
import pathlib
import re
import statistics
import sys

SESSIONS = [("FF", "fast", "func"), ("FF", "fast", "shift"),
            ("FF", "slow", "func"), ("FF", "slow", "shift"),
            ("SS", "slow", "func"), ("SS", "slow", "shift")]


def fail(message):
    print(f"hold_census: {message}", file=sys.stderr)
    sys.exit(1)


def read_session(path):
    if not path.is_file():
        fail(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# hold_census "):
        fail(f"{path}: no header")
    match = re.search(r"cells=(\d+)$", lines[0])
    if not match:
        fail(f"{path}: header without a cell count")
    cells_total = int(match.group(1))
    ends = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: {len(fields)} fields")
        pin, kind, clock, slack, cells = fields
        try:
            chain = []
            for item in filter(None, cells.split(",")):
                name, delay = item.rsplit(":", 1)
                chain.append((name, float(delay)))
            ends[pin] = (kind, clock, float(slack), chain)
        except ValueError:
            fail(f"{path}:{number}: unreadable line")
    if not ends:
        fail(f"{path}: no end point")
    return cells_total, ends


def table(title, header, rows):
    out = [title, "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append("   * - " + str(row[0]))
        out.extend("     - " + str(cell) for cell in row[1:])
    out.append("")
    return "\n".join(out)


def removable(chain_delays, slack, margin):
    count = 0
    spare = slack - margin
    for delay in sorted(chain_delays):
        if delay > spare:
            break
        spare -= delay
        count += 1
    return count


def margin_table(args):
    """Hold slack at FF from the global-route estimate to the routed extraction."""
    falls = []
    for mode in ("func", "shift"):
        name = f"{args.level}_FF_fast_{mode}.tsv"
        _, estimate = read_session(args.estimate / name)
        _, routed = read_session(args.dir / name)
        for pin, (kind, clock, slack, chain) in estimate.items():
            # End points that the pass left near its margin: slack within
            # twice the margin.
            if pin in routed and slack < 2 * args.margin:
                falls.append((routed[pin][2] - slack, pin, kind, mode))
    if not falls:
        fail("no end point in both the estimate and the routed sessions")
    falls.sort()
    rows = [["End points compared (both modes)", len(falls)],
            ["Largest fall, ps", f"{-falls[0][0]:.2f} ({falls[0][2]} {falls[0][1]}, {falls[0][3]})"],
            ["Mean change, ps", f"{statistics.mean(f[0] for f in falls):+.2f}"]]
    for limit in (4, 6, 8, 10, 12):
        rows.append([f"Falling by more than {limit} ps", sum(1 for f in falls if f[0] < -limit)])
    return table(f"Hold slack of {args.level} at FF with the fast derates, global-route "
                 f"estimate against the routed extraction",
                 ["Figure", "Value"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--margin", required=True, type=float,
                        help="repair margin in ps over the SDC's hold uncertainty")
    parser.add_argument("--cells", type=pathlib.Path,
                        help="file of 'instance master' lines for every hold cell")
    parser.add_argument("--estimate", type=pathlib.Path,
                        help="folder of the same level's FF sessions (fast derates) on the "
                             "global-route estimate: prints the fall of hold slack from it "
                             "to the routed sessions instead of the census")
    args = parser.parse_args()
    if args.estimate:
        print(margin_table(args))
        return

    sessions = {}
    totals = set()
    for corner, role, mode in SESSIONS:
        total, ends = read_session(args.dir / f"{args.level}_{corner}_{role}_{mode}.tsv")
        sessions[(corner, role, mode)] = ends
        totals.add(total)
    if len(totals) != 1:
        fail(f"sessions disagree on the number of hold cells: {sorted(totals)}")
    total = totals.pop()
    if total == 0:
        fail("no hold cells")

    masters = {}
    if args.cells:
        for line in args.cells.read_text().splitlines():
            name, master = line.split()
            masters[name] = master
        if len(masters) != total:
            fail(f"{args.cells} lists {len(masters)} cells, the sessions {total}")

    # Cells bound to the end point of least slack at FF (fast derates),
    # over both modes.
    bound = {}
    modes_of = collections.defaultdict(set)
    for mode in ("func", "shift"):
        for pin, (kind, clock, slack, chain) in sessions[("FF", "fast", mode)].items():
            for name, _ in chain:
                modes_of[name].add(mode)
                if name not in bound or slack < bound[name][2]:
                    bound[name] = (pin, kind, slack, mode, clock)

    def kind_label(kind, clock):
        if clock == "clk_apb":
            return f"{kind} (clk_apb)"
        return kind

    by_kind = collections.Counter(kind_label(b[1], b[4]) for b in bound.values())
    by_mode = collections.Counter(" and ".join(sorted(modes_of[n])) for n in bound)
    by_master = collections.Counter(masters.get(n, "?") for n in masters) if masters else None
    ends_by_kind = collections.defaultdict(set)
    for name, b in bound.items():
        ends_by_kind[kind_label(b[1], b[4])].add(b[0])

    out = [f"Hold delay cells of {args.level}: {total}, of which {len(bound)} lie on "
           f"an end point's worst hold path at FF (fast derates, either mode) and "
           f"{total - len(bound)} on none.", ""]
    rows = [[k, v, len(ends_by_kind[k]), f"{v / len(ends_by_kind[k]):.1f}"]
            for k, v in by_kind.most_common()]
    out.append(table("By end point (bound to the end point of least slack)",
                     ["End point", "Cells", "End points", "Cells an end point"], rows))
    out.append(table("By mode whose worst hold path at FF holds the cell",
                     ["Mode", "Cells"], [[k, v] for k, v in by_mode.most_common()]))
    if by_master:
        out.append(table("By cell", ["Cell", "Cells"], [[k, v] for k, v in by_master.most_common()]))

    # The corner that asks: an end point needs its cells at a corner if its
    # slack without their delay is under zero there.
    rows = []
    for corner, role in (("FF", "fast"), ("SS", "slow")):
        needing = 0
        with_cells = 0
        for mode in ("func", "shift"):
            for pin, (kind, clock, slack, chain) in sessions[(corner, role, mode)].items():
                if chain:
                    with_cells += 1
                    if slack - sum(d for _, d in chain) < 0:
                        needing += 1
        rows.append([corner, with_cells, needing])
    out.append(table("End points (both modes) with hold cells on their worst path, and those "
                     "that would miss hold without them",
                     ["Corner", "With cells", "Missing without them"], rows))

    # Derates at FF: fast corner's own against the slow corner's.
    deltas = []
    freed = {"fast": 0, "slow": 0}
    ends_freeing = 0
    for mode in ("func", "shift"):
        fast = sessions[("FF", "fast", mode)]
        slow = sessions[("FF", "slow", mode)]
        for pin, (kind, clock, slack_fast, chain) in fast.items():
            if not chain or pin not in slow:
                continue
            slack_slow = slow[pin][2]
            deltas.append(slack_fast - slack_slow)
            own = [d for name, d in chain if bound.get(name, (None,))[0] == pin]
            k_fast = removable(own, slack_fast, args.margin)
            k_slow = removable([d for name, d in slow[pin][3] if bound.get(name, (None,))[0] == pin],
                               slack_slow, args.margin)
            freed["fast"] += k_fast
            freed["slow"] += k_slow
            if k_fast > k_slow:
                ends_freeing += 1
    if not deltas:
        fail("no end point with hold cells at FF")
    rows = [["End points with hold cells (both modes)", len(deltas)],
            ["Slack gain with the fast derates, ps: least", f"{min(deltas):.2f}"],
            ["mean", f"{statistics.mean(deltas):.2f}"],
            ["most", f"{max(deltas):.2f}"],
            [f"Cells removable at a {args.margin:g} ps margin, slow derates", freed["slow"]],
            [f"Cells removable at a {args.margin:g} ps margin, fast derates", freed["fast"]],
            ["Cells the fast derates free", freed["fast"] - freed["slow"]],
            ["End points that would give up a cell", ends_freeing]]
    out.append(table("Hold at FF with the fast corner's derates against the slow corner's",
                     ["Figure", "Value"], rows))
    print("\n".join(out))


if __name__ == "__main__":
    main()
