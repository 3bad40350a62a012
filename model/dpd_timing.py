# ------------------------------------------------------------------
# dpd_timing.py    Cycle budgets of the stream and the reduction
# ------------------------------------------------------------------

import dpd_model

# ==================================================================
# Reduction cycles
# ==================================================================

CORR_FILL        = 3
PEAK_CYCLES      = 160
DRAIN_CYCLES     = 100
MIN_PAIR_CYCLES  = 8
REDUCE_LIMIT     = 32000


def reduction_cycles(terms):
    """Upper bound of CYCLES for one reduction, by phase."""
    lag_steps = dpd_model.CORR_LAGS + 1
    phases = {
        "correlation": dpd_model.CORR_PAIRS * (lag_steps + CORR_FILL),
        "peak":        PEAK_CYCLES,
        "covariance":  dpd_model.COV_PAIRS * max(dpd_model.entry_count(terms), MIN_PAIR_CYCLES),
        "drain":       DRAIN_CYCLES,
    }
    phases["total"] = sum(phases.values())
    return phases


def bank_revisit_cycles(terms):
    """Fewest cycles between two updates of one bank address by one lane."""
    lag_steps = dpd_model.CORR_LAGS + 1
    return min(lag_steps + CORR_FILL, max(dpd_model.entry_count(terms), MIN_PAIR_CYCLES))


# ==================================================================
# Stream latency
# ==================================================================

PIPELINE_CYCLES  = 9
LATENCY_LIMIT    = 14
FIFO_DEPTH       = 8
FIFO_OPEN_LEVEL  = 1


def stream_run(input_valid, output_ready, open_level=FIFO_OPEN_LEVEL):
    """Cycle model of the stream rules: one entry per accepted sample.

    input_valid and output_ready give s_axis_tvalid and m_axis_tready per cycle.
    A sample accepted in cycle c is written to the output FIFO at the end of
    cycle c + 8 and is offered on m_axis from cycle c + 9. s_axis_tready needs
    no input handshake in the previous cycle, at most open_level samples in
    the FIFO, and room in the FIFO for every sample in flight.
    """
    cycles = len(input_valid)
    arrivals = {}
    fifo = []
    accepted_before = False
    samples = []
    peak_occupancy = 0
    for cycle in range(cycles):
        in_flight = sum(1 for due in arrivals if due > cycle)
        ready = (not accepted_before
                 and len(fifo) <= open_level
                 and len(fifo) + in_flight < FIFO_DEPTH)
        accept = ready and input_valid[cycle]
        if accept:
            index = len(samples)
            samples.append({"accepted": cycle, "left": None})
            arrivals[cycle + PIPELINE_CYCLES] = index
        if fifo and output_ready[cycle]:
            samples[fifo.pop(0)]["left"] = cycle
        accepted_before = accept
        if cycle + 1 in arrivals:
            fifo.append(arrivals.pop(cycle + 1))
        peak_occupancy = max(peak_occupancy, len(fifo))
        if peak_occupancy > FIFO_DEPTH:
            raise OverflowError(f"output FIFO overflows in cycle {cycle}")
    return samples


def worst_latency(samples, first_cycle):
    """Largest latency of the samples accepted in or after first_cycle."""
    worst = 0
    for sample in samples:
        if sample["accepted"] < first_cycle:
            continue
        if sample["left"] is None:
            raise ValueError(f"sample accepted in cycle {sample['accepted']} never left")
        worst = max(worst, sample["left"] - sample["accepted"])
    return worst
