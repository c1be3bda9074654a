# ============================================================================
# fe_guard_check.py  --  exhaustive check of the front-end spacing guard
# ============================================================================
"""Checks the rule by which fe_rx takes or drops an entry.

The window holds the channels of the last five accepted entries, newest
first. An entry of channel c is taken when no window place p holds channel
c + j with j <= 4 - p (modulo 8), as rtl/fe_rx.sv does. Every window that
any tag sequence can reach from the empty one is searched, and from each
of them, entries in the round order at every phase must all be taken from
the eighth on. The greedy rule (channel c alone) must fail the same
search, which shows that the search can fail.
"""

import sys
from collections import deque

CHANNELS = 8
WINDOW = 5
SETTLE = 7
ROUNDS = 200


def blocked_rtl(window, channel):
    return any((tag - channel) % CHANNELS <= WINDOW - 1 - place
               for place, tag in enumerate(window))


def blocked_greedy(window, channel):
    return channel in window


def accept(window, channel):
    return ((channel,) + window)[:WINDOW]


def reachable(blocked):
    seen = {()}
    queue = deque([()])
    while queue:
        window = queue.popleft()
        for channel in range(CHANNELS):
            if not blocked(window, channel):
                following = accept(window, channel)
                if following not in seen:
                    seen.add(following)
                    queue.append(following)
    return seen


def spacing_kept(blocked, windows):
    # a taken channel is never among the last five taken
    return all(channel not in window
               for window in windows for channel in range(CHANNELS)
               if not blocked(window, channel))


def last_drop(blocked, window, phase):
    last = -1
    channel = phase
    for index in range(ROUNDS):
        if blocked(window, channel):
            last = index
        else:
            window = accept(window, channel)
        channel = (channel + 1) % CHANNELS
    return last


def judge(blocked):
    windows = reachable(blocked)
    late = [(window, phase) for window in windows for phase in range(CHANNELS)
            if last_drop(blocked, window, phase) >= SETTLE]
    return windows, late


def main():
    windows, late = judge(blocked_rtl)
    spacing = spacing_kept(blocked_rtl, windows)
    print(f"rtl rule: {len(windows)} reachable windows, "
          f"{len(late)} window and phase pairs with a drop from the eighth entry on, "
          f"spacing {'kept' if spacing else 'broken'}")
    greedy_windows, greedy_late = judge(blocked_greedy)
    print(f"greedy rule: {len(greedy_windows)} reachable windows, "
          f"{len(greedy_late)} window and phase pairs with a drop from the eighth entry on")
    if late or not spacing:
        print("FE GUARD CHECK FAIL")
        return 1
    if not greedy_late:
        print("FE GUARD CHECK FAIL: the greedy rule passes, so the search cannot fail")
        return 1
    print("FE GUARD CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
