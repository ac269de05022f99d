#!/bin/sh
# Count of dropped reports (register 0x18) in the model
set -e
cd "$(dirname "$0")/.."
model=model

python3 - "$model" <<'PYTHON'
import sys

import numpy as np

sys.path.insert(0, sys.argv[1])
import fringe_model as fm


class Marker:
    """Stands in for a report: beat 0 carries the drop count."""

    def beats(self, drops):
        return [drops, 1, 2, 3]


def stream(length, completions, ready=None, resets=()):
    stimulus = fm.Stimulus(length)
    stimulus.ready[:] = True if ready is None else ready
    for first, last in resets:
        stimulus.core_reset[first:last] = True
    totals = []
    taken = fm.result_stream(stimulus, [(cycle, Marker()) for cycle in completions], totals)
    return taken, totals


def first_beats(taken):
    return [data for _, data, _ in taken[::4]]


# ready low: one report waits in sending, one in pending, the rest drop
ready = np.zeros(200, bool)
ready[150:] = True
taken, totals = stream(200, [10, 20, 30, 40], ready)
assert totals == [(31, 1), (41, 2)], totals

# a report leaving changes nothing, and beat 0 shows the same two drops
assert first_beats(taken) == [0, 2], first_beats(taken)

# a core reset clears the count from its first cycle
taken, totals = stream(200, [10, 20, 30, 40], ready, resets=[(100, 110)])
assert totals == [(31, 1), (41, 2), (100, 0)], totals

# a drop in the cycle in which the last beat is taken counts in both
ready = np.zeros(100, bool)
ready[47:51] = True
ready[60:] = True
taken, totals = stream(100, [10, 20, 30, 50], ready)
assert totals == [(31, 1), (51, 2)], totals
assert first_beats(taken) == [0, 2], first_beats(taken)

# saturation at 255
taken, totals = stream(4000, list(range(10, 3010, 10)), np.zeros(4000, bool))
assert len(totals) == 255 and totals[-1] == (2571, 255), totals[-3:]
print("drop count model: 5 checks passed")
PYTHON
