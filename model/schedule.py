#!/usr/bin/env python3
"""Refinement cycle count for LANES = 3, 4 and 5 against the specification's limit."""

import sys

SETTINGS = 12
ELEMENTS = 8
BEAMS = 32
SUBBANDS = 4
SUBBAND_TONES = 64
BEATS_PER_RESOURCE = 128
BEAT_INTERVAL = 4
LIMIT_LANE_CYCLES = 144000

# per-tone program, in ops of one context
PROJECTION_OPS = SETTINGS * ELEMENTS
SOLVE_OPS = ELEMENTS * (ELEMENTS + 1) // 2
RESIDUAL_OPS = SETTINGS * ELEMENTS
BEAM_OPS = BEAMS * ELEMENTS
TONE_OPS = PROJECTION_OPS + 2 * SOLVE_OPS + RESIDUAL_OPS + BEAM_OPS
BUBBLES = 1
CONTEXTS = 2

# pipeline figures in main clock cycles
CORRELATOR_WRITE = 6
START_DECISION = 1
FETCH = 4
LANE_RESULT = 4
POWER_LATENCY = 3
ACCUMULATE = 1
TAIL = 500
IRQ_SYNC = 12
RSQRT_LATENCY = 48


def passes(lanes):
    groups = SUBBANDS * -(-SUBBAND_TONES // lanes)
    return -(-groups // 2)


def refine_cycles(lanes):
    """Cycles from the last accepted measurement beat to irq, est_ready high."""
    pass_cycles = CONTEXTS * (TONE_OPS + BUBBLES)

    # y loads of the first pass: one lane context per cycle, after the four fetch hops
    fill = START_DECISION + FETCH + CONTEXTS * lanes

    # last op to the last power accumulation
    drain = LANE_RESULT + POWER_LATENCY + ACCUMULATE

    # irq is DONE registered in clk, two synchronizer flops and a port register in hclk,
    # up to four hclk periods (2.5 ns) plus one clk cycle
    return {
        "passes": passes(lanes),
        "pass_cycles": pass_cycles,
        "fill": CORRELATOR_WRITE + fill,
        "drain": drain + TAIL + IRQ_SYNC,
        "total": CORRELATOR_WRITE + fill + passes(lanes) * pass_cycles + drain + TAIL + IRQ_SYNC,
        "limit": LIMIT_LANE_CYCLES // lanes,
    }


def prep_cycles(lanes):
    """Estimate of the preparation, which must end before the last measurement beat.

    Steps are taken as serial: staging of the AMAT columns one bank a cycle, the Gram
    program, then each Cholesky step (t ops, pivot through the reciprocal square root at
    its longest allowed latency, scale ops, scratch writes, refetch), then the entry ops.
    """
    contexts = CONTEXTS * lanes
    rounds = [list(range(start, min(start + contexts, ELEMENTS)))
              for start in range(0, ELEMENTS, contexts)]
    total = 0
    for columns in rounds:
        total += len(columns) * SETTINGS + FETCH + 1
        total += CONTEXTS * PROJECTION_OPS + LANE_RESULT
        for step in range(max(columns) + 1):
            total += CONTEXTS * (step + 1) + LANE_RESULT
            if step in columns:
                total += 1 + RSQRT_LATENCY
            total += CONTEXTS + LANE_RESULT
            total += sum(1 for column in columns if column > step) + (step in columns)
            total += FETCH
        entry_ops = sum(column for column in columns) + sum(
            sum(1 for later in range(column + 1, ELEMENTS)) for column in columns)
        total += entry_ops + FETCH + LANE_RESULT
    return SUBBANDS * total


def measurement_cycles(repetitions=1):
    """Shortest measurement: every beat taken as soon as fft_ready allows."""
    return SETTINGS * repetitions * BEATS_PER_RESOURCE * BEAT_INTERVAL


def table():
    rows = []
    for lanes in (3, 4, 5):
        row = refine_cycles(lanes)
        row["lanes"] = lanes
        row["prep"] = prep_cycles(lanes)
        row["measurement"] = measurement_cycles()
        row["ok"] = row["total"] <= row["limit"] and row["prep"] <= row["measurement"]
        rows.append(row)
    return rows


def format_table(rows):
    header = (f"{'LANES':>5} {'passes':>6} {'pass':>5} {'fill':>4} {'tail':>4} {'cycles':>7} "
              f"{'limit':>6} {'margin':>6} {'prep':>5} {'meas':>5} result")
    lines = [header]
    for row in rows:
        margin = 100.0 * (row["limit"] - row["total"]) / row["limit"]
        lines.append(
            f"{row['lanes']:>5} {row['passes']:>6} {row['pass_cycles']:>5} {row['fill']:>4} "
            f"{row['drain']:>4} {row['total']:>7} {row['limit']:>6} {margin:>5.1f}% "
            f"{row['prep']:>5} {row['measurement']:>5} {'ok' if row['ok'] else 'MISS'}")
    return "\n".join(lines)


def main():
    rows = table()
    print(format_table(rows))
    return 0 if all(row["ok"] for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
