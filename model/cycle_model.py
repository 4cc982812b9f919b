#!/usr/bin/env python3
# Refill schedule cycle model

import argparse
import os
import sys
from collections import deque

STRIPE_WIDTH = 128
WINDOW_SLOTS = 16
BROADCAST_DELAY = 6
RESIDUALS = range(-24, 25, 2)


class ScheduleError(Exception):
    pass


class Schedule:
    def __init__(self, rows, stripes, residual, row_offset=0, lead=954, depth=16,
                 ready_limit=14, permission=8, ready_delay=0, row_edge="same"):
        self.rows = rows
        self.stripes = stripes
        self.residual = residual
        self.row_offset = row_offset
        self.lead = lead
        self.depth = depth
        self.ready_limit = ready_limit
        self.permission = permission
        self.ready_delay = ready_delay
        self.row_edge = row_edge
        self.pixels = STRIPE_WIDTH * rows

        self.first_accept = [None] * stripes
        self.last_accept = [None] * stripes
        self.accept_edges = [[] for _ in range(stripes)]
        self.blocked = [0] * stripes
        self.peak_entries = 0
        self.trace = None

    def footprint_reads(self, index):
        """Column half read in each parity bank by a full 2x2 footprint."""
        y, x = divmod(index, STRIPE_WIDTH)
        column = min(max(x + self.residual, 0), STRIPE_WIDTH - 2)
        row = min(max(y + self.row_offset, 0), self.rows - 2)
        halves = [0] * 4
        for r in (row, row + 1):
            for c in (column, column + 1):
                halves[2 * (r & 1) + (c & 1)] = c >> 6
        return halves, row, column

    def run(self):
        total = self.pixels
        next_stripe = next_index = 0
        hist_stripe = hist_index = 0
        cur_ready = False
        hist_ready = True
        in_flight = None
        buffers = (deque(), deque())
        commits = [[0, 0] for _ in range(self.stripes)]
        frontier = [0] * self.stripes
        seen = deque([[0] * self.stripes] * (self.ready_delay + 1))
        slots = [-1] * (WINDOW_SLOTS * STRIPE_WIDTH)
        issue = deque()
        read_stripe = 0
        last_row = -1
        edge = 0

        while read_stripe < self.stripes:
            if edge > 4 * total * self.stripes + 10000:
                raise ScheduleError(f"no progress by edge {edge}")

            # accept current pixel
            if cur_ready:
                issue.append((edge + BROADCAST_DELAY, next_stripe, next_index))
                if next_index == 0:
                    self.first_accept[next_stripe] = edge
                self.last_accept[next_stripe] = edge
                self.accept_edges[next_stripe].append(edge)
                next_index += 1
                if next_index == total:
                    next_stripe += 1
                    next_index = 0

            # accept history pixel
            accepted = None
            if hist_ready:
                accepted = (hist_stripe, hist_index)
                hist_index += 1
                if hist_index == total:
                    hist_stripe += 1
                    hist_index = 0

            # push last edge's history pixel
            if in_flight is not None:
                buffer = buffers[in_flight[1] & 1]
                buffer.append(in_flight)
                if len(buffer) > self.depth:
                    raise ScheduleError(f"write buffer overflow at edge {edge}")
                self.peak_entries = max(self.peak_entries, len(buffer))
            in_flight = accepted

            # issue broadcast command
            permitted_row = last_row
            reads = None
            issued = None
            stripe_done = False
            if issue and issue[0][0] == edge:
                _, stripe, index = issue.popleft()
                issued = index
                if stripe != read_stripe:
                    raise ScheduleError(f"stripe {stripe} issued while reading {read_stripe}")
                y = index // STRIPE_WIDTH
                last_row = y
                if frontier[stripe] < min(STRIPE_WIDTH * (y + 7), total):
                    raise ScheduleError(f"row {y} issued at edge {edge} before rows "
                                        f"{y - 7} to {y + 6} are complete")
                reads, row, column = self.footprint_reads(index)
                for r in (row, row + 1):
                    for c in (column, column + 1):
                        if slots[(r % WINDOW_SLOTS) * STRIPE_WIDTH + c] != stripe * 65536 + r:
                            raise ScheduleError(f"stale tap row {r} column {c} read "
                                                f"at edge {edge}")
                stripe_done = index == total - 1

            # commit buffer heads
            for parity in (0, 1):
                buffer = buffers[parity]
                if not buffer:
                    continue
                stripe, index = buffer[0]
                r, c = divmod(index, STRIPE_WIDTH)
                # The design counts the row of a pixel issued at an earlier edge
                limit_row = permitted_row if self.row_edge == "earlier" else last_row
                if stripe != read_stripe or r > limit_row + self.permission:
                    continue
                if reads is not None and reads[2 * (r & 1) + (c & 1)] == c >> 6:
                    self.blocked[stripe] += 1
                    continue
                buffer.popleft()
                slots[(r % WINDOW_SLOTS) * STRIPE_WIDTH + c] = stripe * 65536 + r
                commits[stripe][parity] += 1
            done = commits[read_stripe]
            frontier[read_stripe] = min(2 * done[0], 2 * done[1] + 1)

            if self.trace is not None:
                heads = [buffer[0][1] if buffer else None for buffer in buffers]
                self.trace.append((edge, issued, frontier[read_stripe],
                                   len(buffers[0]), len(buffers[1]), heads))

            if stripe_done:
                read_stripe += 1
                last_row = -1

            # register ready outputs
            seen.append(list(frontier))
            seen.popleft()
            cur_ready = (next_stripe < self.stripes
                         and seen[0][next_stripe] >= min(next_index + self.lead, total))
            entries = [len(buffers[0]), len(buffers[1])]
            if accepted is not None:
                entries[accepted[1] & 1] += 1
            hist_ready = hist_stripe < self.stripes and max(entries) <= self.ready_limit
            edge += 1

        return self

    def rate(self, stripe):
        return self.pixels / (self.last_accept[stripe] - self.first_accept[stripe] + 1)

    def load_cycles(self, stripe):
        if stripe == 0:
            return self.first_accept[0]
        return self.first_accept[stripe] - self.last_accept[stripe - 1] - 1


def stall_pattern(schedule, stripe, first_row, count):
    """Print where acceptance paused in a few rows of one stripe."""
    edges = schedule.accept_edges[stripe]
    for y in range(first_row, min(first_row + count, schedule.rows)):
        start = y * STRIPE_WIDTH
        stalls = [f"{x}:{edges[start + x] - edges[start + x - 1] - 1}"
                  for x in range(1, STRIPE_WIDTH)
                  if edges[start + x] - edges[start + x - 1] > 1]
        cycles = edges[start + STRIPE_WIDTH - 1] - edges[start] + 1
        print(f"  row {y:4d}  {cycles:4d} cycles  stalls before x:cycles "
              f"{' '.join(stalls) if stalls else 'none'}")


def broadcast_listing(schedule, stripe, row):
    """Print the refill lead and buffer state along one row at the broadcast stage."""
    start = schedule.accept_edges[stripe][row * STRIPE_WIDTH] + BROADCAST_DELAY
    end = schedule.accept_edges[stripe][row * STRIPE_WIDTH + STRIPE_WIDTH - 1] + BROADCAST_DELAY
    print("  edge   x  lead  entries  buffer heads (row, column)")
    for edge, issued, frontier, entries0, entries1, heads in schedule.trace[start:end + 1]:
        if issued is not None and issued % 8:
            continue
        place = f"{issued % STRIPE_WIDTH:3d}" if issued is not None else "  -"
        lead = f"{frontier - issued:5d}" if issued is not None else "     "
        shown = " ".join(f"{divmod(head, STRIPE_WIDTH)}" if head is not None else "-"
                         for head in heads)
        print(f"  {edge:5d} {place} {lead}  {entries0:2d} {entries1:2d}    {shown}")


def lowest(results):
    """Describe the minimum rate and every residual that rounds to it."""
    worst = round(min(rate for _, rate in results), 4)
    places = [f"{residual:+d}" for residual, rate in results if round(rate, 4) == worst]
    return f"{worst:.4f} pixel per cycle at dx = {' and '.join(places)}"


def write_table(path, results, rows, stripes):
    lines = [
        f".. Generated by model/cycle_model.py (make rate), {stripes} stripes of "
        f"{rows} rows. Do not edit.",
        "",
        f".. list-table:: Sustained rate, cycle model, {stripes} stripes of {rows} rows",
        "   :header-rows: 1",
        "   :widths: 40 60",
        "",
        "   * - Residual dx (pixels)",
        "     - Pixels per cycle",
    ]
    for residual, rate in results:
        lines.append(f"   * - {residual:+d}")
        lines.append(f"     - {rate:.4f}")
    lines += ["", f"The lowest sustained rate is {lowest(results)}.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the history refill schedule")
    parser.add_argument("--rows", type=int, default=2160)
    parser.add_argument("--stripes", type=int, default=2)
    parser.add_argument("--dx", type=int, action="append",
                        help="residual to run (default -24 to +24 in steps of 2)")
    parser.add_argument("--dy", type=int, default=0, help="footprint row offset")
    parser.add_argument("--lead", type=int, default=954)
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--ready-limit", type=int, default=14)
    parser.add_argument("--permission", type=int, default=8)
    parser.add_argument("--ready-delay", type=int, default=0,
                        help="extra cycles between a commit and the cur_ready it allows")
    parser.add_argument("--row-edge", choices=("same", "earlier"), default="same",
                        help="count the permitted row from the pixel issued at the same "
                             "broadcast edge, or only at an earlier one as the design does")
    parser.add_argument("--output", help="write the RST table here")
    parser.add_argument("--verbose", action="store_true",
                        help="print the stall pattern of the first residual")
    args = parser.parse_args()

    if args.rows < 16 or args.stripes < 1:
        parser.error("the model needs at least 16 rows and one stripe")
    residuals = args.dx if args.dx else list(RESIDUALS)
    if args.output and args.dx:
        parser.error("--output writes the full table, so leave out --dx")
    if args.ready_delay < 0:
        parser.error("--ready-delay cannot be negative")

    print(f"cycle model: {args.stripes} stripes of {args.rows} rows, lead {args.lead}, "
          f"buffers 2 x {args.depth}, ready limit {args.ready_limit}, dy {args.dy}, "
          f"ready delay {args.ready_delay}, row counted from the {args.row_edge} edge")
    results = []
    try:
        for residual in residuals:
            schedule = Schedule(args.rows, args.stripes, residual, args.dy, args.lead,
                                args.depth, args.ready_limit, args.permission,
                                args.ready_delay, args.row_edge)
            if args.verbose and residual == residuals[0]:
                schedule.trace = []
            schedule.run()
            rates = [schedule.rate(k) for k in range(args.stripes)]
            loads = [schedule.load_cycles(k) for k in range(args.stripes)]
            results.append((residual, min(rates)))
            print(f"dx {residual:+3d}: pixels per cycle "
                  f"{' '.join(f'{rate:.4f}' for rate in rates)}, load cycles "
                  f"{' '.join(str(load) for load in loads)}, peak entries "
                  f"{schedule.peak_entries}, blocked commits {sum(schedule.blocked)}",
                  flush=True)
            if args.verbose and residual == residuals[0]:
                middle = args.rows // 2
                print(f"stall pattern, dx {residual:+d}, stripe 0, rows {middle} to {middle + 3}")
                stall_pattern(schedule, 0, middle, 4)
                print(f"broadcast stage along row {middle} (every 8th pixel and every bubble)")
                broadcast_listing(schedule, 0, middle)
    except ScheduleError as error:
        print(f"FAIL: {error}")
        return 1

    print(f"minimum sustained rate {lowest(results)}")
    if args.output:
        write_table(args.output, results, args.rows, args.stripes)
        print(f"wrote {os.path.relpath(args.output)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
