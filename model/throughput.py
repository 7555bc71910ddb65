import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.bank_model import Settings, random_lengths, run, skew_rule

SAMPLES = 512
WORKLOAD = (32, 80, 128)
DIRECTIONS = ("forward", "backward")
LANES = (8, 16)
TARGET = 90.0

STRUCTURES = {
    "bank queues of 3 words, two writes a bank": Settings(),
    "bank queues of 3 words, one write a bank": Settings(write_ports=1),
    "circular queue of 16 words": Settings(structure="circular", queue_words=16),
    "circular queue of 32 words": Settings(structure="circular", queue_words=32),
}
CHOSEN = "bank queues of 3 words, two writes a bank"
RELEASE = Settings(skew=9, row_records=5)


def measure(task):
    kind, value, lanes, direction, max_length, name = task
    if kind == "random":
        lengths = random_lengths(value, SAMPLES, lanes=lanes)
    else:
        lengths = np.full(SAMPLES, value)
    settings = RELEASE if name == "release" else STRUCTURES[name]
    return run(direction, lengths, max_length, settings).throughput_pct


def uniform_cases(lanes):
    step = 4 if lanes == 8 else 2
    return [(length, max_length) for length in range(32, 129, step) for max_length in range(length, 129, step)]


def list_table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def figure(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seeds", type=int, default=5)
    arguments = parser.parse_args()
    seeds = range(1, arguments.seeds + 1)
    pool = Pool(arguments.jobs)

    # random rows, every structure at both lane counts
    tasks = [("random", seed, lanes, direction, max_length, name)
             for name in STRUCTURES for lanes in LANES for max_length in WORKLOAD
             for direction in DIRECTIONS for seed in seeds]
    random = {}
    for task, result in zip(tasks, pool.map(measure, tasks)):
        random.setdefault(task[2:], []).append(result)

    def workload(name, lanes):
        return min(min(random[(lanes, direction, max_length, name)])
                   for max_length in WORKLOAD for direction in DIRECTIONS)

    rows = []
    for max_length in WORKLOAD:
        for direction in DIRECTIONS:
            row = [max_length, direction]
            for lanes in LANES:
                found = random[(lanes, direction, max_length, CHOSEN)]
                row.append(f"{figure(np.mean(found))} / {figure(min(found))}")
            rows.append(row)
    rows.append(["all", "workload figure"] + [figure(workload(CHOSEN, lanes)) for lanes in LANES])
    print(list_table(f"Random rows, mean / minimum of seeds 1 to {arguments.seeds}",
                     ["M", "Direction"] + [f"{lanes} lanes" for lanes in LANES], rows))

    rows = []
    for name in STRUCTURES:
        row = [name[0].upper() + name[1:]]
        for direction in DIRECTIONS:
            for max_length in WORKLOAD:
                row.append(figure(min(random[(8, direction, max_length, name)])))
        rows.append(row + [figure(workload(name, lanes)) for lanes in LANES])
    header = (["Structure"]
              + [f"{direction[0].upper()} {max_length}" for direction in DIRECTIONS
                 for max_length in WORKLOAD]
              + [f"Workload, {lanes} lanes" for lanes in LANES])
    print(list_table("Structures, random rows at 8 lanes, minimum of seeds", header, rows))

    # uniform rows and long rows, which do not depend on the lane count
    uniform_lengths = list(range(16, 129, 2))
    cases = [(length, length) for length in uniform_lengths]
    cases += [(120, 128), (124, 128), (126, 128)]
    tasks = [("uniform", length, 8, direction, max_length, CHOSEN)
             for length, max_length in cases for direction in DIRECTIONS]
    uniform = {}
    for task, result in zip(tasks, pool.map(measure, tasks)):
        uniform[(task[1], task[4], task[3])] = result

    rows = [[length, "yes" if length % 4 == 0 else "no",
             figure(uniform[(length, length, "forward")]),
             figure(uniform[(length, length, "backward")])] for length in uniform_lengths]
    print(list_table("Uniform rows, L = M", ["M", "8 lanes", "Forward", "Backward"], rows))

    rows = [[length, 128, lanes, figure(uniform[(length, 128, "forward")]),
             figure(uniform[(length, 128, "backward")])]
            for lanes, lengths in ((8, (120, 124)), (16, (120, 126))) for length in lengths]
    print(list_table("Long rows at M = 128", ["L", "M", "Lanes", "Forward", "Backward"], rows))

    # every uniform job with rows of 32 elements or more, K = 9 against K from M
    tasks = [("uniform", length, lanes, direction, max_length, name)
             for name in ("release", CHOSEN) for lanes in LANES
             for length, max_length in uniform_cases(lanes) for direction in DIRECTIONS]
    sweep = {}
    for task, result in zip(tasks, pool.map(measure, tasks, chunksize=8)):
        _, length, lanes, direction, max_length, name = task
        sweep[(name, lanes, max_length, length, direction)] = result
    pool.close()

    def lowest(name, lanes, max_length):
        return min((result, length, direction)
                   for (name_, lanes_, max_length_, length, direction), result in sweep.items()
                   if (name_, lanes_, max_length_) == (name, lanes, max_length))

    def cell(name, lanes, max_length):
        if lanes == 8 and max_length % 4:
            return ""
        result, length, direction = lowest(name, lanes, max_length)
        return f"{figure(result)} ({length} {direction[0].upper()})"

    rows = [[max_length, skew_rule(max_length)]
            + [cell(name, lanes, max_length) for lanes in LANES for name in ("release", CHOSEN)]
            for max_length in range(32, 129, 2)]
    print(list_table("Uniform rows of 32 elements or more, lowest over L and direction",
                     ["M", "K", "8 lanes, K = 9", "8 lanes, K from M", "16 lanes, K = 9", "16 lanes, K from M"],
                     rows))
    for lanes in LANES:
        for name in ("release", CHOSEN):
            found = [(result, length, max_length, direction)
                     for (name_, lanes_, max_length, length, direction), result in sweep.items()
                     if (name_, lanes_) == (name, lanes)]
            low = min(found)
            below = sum(result < TARGET for result, *_ in found)
            label = "K = 9" if name == "release" else "K from M"
            print(f"{lanes} lanes, {label}: {len(found)} jobs, {below} below {TARGET:.0f}%, "
                  f"lowest {figure(low[0])} (L {low[1]}, M {low[2]}, {low[3]})")
    print()

    # cases with rows of 32 elements or more below the target
    print("Below target:")
    for (name, lanes, max_length, length, direction), result in sorted(sweep.items()):
        if name == CHOSEN and result < TARGET:
            print(f"  {lanes} lanes, L {length}, M {max_length}, {direction}: {figure(result)}")
    for (lanes, direction, max_length, name), found in sorted(random.items()):
        if name == CHOSEN and min(found) < TARGET:
            print(f"  random, {lanes} lanes, M {max_length}, {direction}: {figure(min(found))}")


if __name__ == "__main__":
    main()
