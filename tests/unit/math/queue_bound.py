import argparse
import itertools
import math

# Cycles from the last issue of a set to its record leaving the FIFO, and to
# its result on the outputs.
RECORD_HOLD = 3
TAIL_LATENCY = 9


def search(operators):
    """Largest occupancy and latency over every issue pattern: frames of nine
    run slots with up to `operators` issued slots in any positions. The state
    at a frame boundary is (waiting jobs, offset in the oldest set, hold times
    of the sets between issue and alignment), which is finite."""
    patterns = [set(chosen) for size in range(operators + 1)
                for chosen in itertools.combinations(range(9), size)]
    start = (0, 0, ())
    seen = {start}
    frontier = [start]
    most = {'waiting': 0, 'sets': 0, 'records': 0, 'latency': 0}
    while frontier:
        following = []
        for state in frontier:
            for pattern in patterns:
                waiting, first, held = state
                held = list(held)
                for slot in range(9):
                    for _ in range(2):
                        take = min(operators, waiting)
                        held = [cycles - 1 for cycles in held if cycles > 1]
                        if take and first + take >= 9:
                            held.append(RECORD_HOLD)
                        first = (first + take) % 9
                        waiting -= take
                        if slot in pattern:
                            latency = math.ceil((waiting + 9) / operators) + TAIL_LATENCY
                            most['latency'] = max(most['latency'], latency)
                            waiting += 9
                        sets = math.ceil((first + waiting) / 9)
                        most['waiting'] = max(most['waiting'], waiting)
                        most['sets'] = max(most['sets'], sets)
                        most['records'] = max(most['records'], sets + len(held))
                key = (waiting, first, tuple(held))
                if key not in seen:
                    seen.add(key)
                    following.append(key)
        frontier = following
    return most


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--operators', type=int, nargs='*', default=list(range(3, 9)))
    args = parser.parse_args()
    print('ops  waiting  sets  records  latency  formula')
    for operators in args.operators:
        most = search(operators)
        formula = (operators * (37 - 4 * operators), 46 - 4 * operators)
        print('%3d  %7d  %4d  %7d  %7d  %s' % (operators, most['waiting'], most['sets'],
                                               most['records'], most['latency'],
                                               'ok' if formula == (most['waiting'], most['latency']) else 'differs'))


if __name__ == '__main__':
    main()
