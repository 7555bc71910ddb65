import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.bank_model import Settings, random_lengths, run, skew_rule

SAMPLES = 512
DEPTHS = (16, 32, 48)
SKEWS = (1, 9)
DIRECTIONS = ("forward", "backward")
PROPOSED_SKEW = 9


def lengths_for(case):
    kind, value = case
    if kind == "random":
        return random_lengths(value, SAMPLES)
    return np.full(SAMPLES, value)


def measure(task):
    case, direction, max_length, settings = task
    return run(direction, lengths_for(case), max_length, settings)


def grid(cases, max_lengths, directions, settings_list):
    tasks = []
    for case, max_length in zip(cases, max_lengths):
        for direction in directions:
            for settings in settings_list:
                tasks.append((case, direction, max_length, settings))
    return tasks


def list_table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def figure(value):
    return f"{value:.1f}"


def configurations(**extra):
    return [Settings(queue_words=depth, skew=skew, **extra) for depth in DEPTHS for skew in SKEWS]


def config_header():
    return [f"Q {depth}, K {skew}" for depth in DEPTHS for skew in SKEWS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seeds", type=int, default=5)
    arguments = parser.parse_args()
    seeds = range(1, arguments.seeds + 1)
    pool = Pool(arguments.jobs)
    settings_list = configurations()

    # random rows
    workload = (32, 80, 128)
    tasks = []
    for max_length in workload:
        for direction in DIRECTIONS:
            for settings in settings_list:
                for seed in seeds:
                    tasks.append((("random", seed), direction, max_length, settings))
    results = pool.map(measure, tasks)
    table = {}
    for task, result in zip(tasks, results):
        key = (task[2], task[1], task[3].queue_words, task[3].skew)
        table.setdefault(key, []).append(result)
    rows = []
    for max_length in workload:
        for direction in DIRECTIONS:
            row = [max_length, direction, skew_rule(max_length)]
            for settings in settings_list:
                figures = [result.throughput_pct for result in
                           table[(max_length, direction, settings.queue_words, settings.skew)]]
                row.append(f"{figure(np.mean(figures))} / {figure(min(figures))}")
            rows.append(row)
    print(list_table(f"Random rows, mean / minimum of seeds 1 to {arguments.seeds}",
                     ["M", "Direction", "Rule K"] + config_header(), rows))
    rows = []
    for depth in DEPTHS:
        row = [depth]
        for choice in (1, 9, None):
            lowest = min(result.throughput_pct for (max_length, direction, queue_depth, skew), found
                         in table.items() if queue_depth == depth
                         and skew == (choice or skew_rule(max_length)) for result in found)
            row.append(figure(lowest))
        rows.append(row)
    print(list_table("Workload figure, lowest of all seeds", ["Q", "K 1", "K 9", "Rule K"], rows))

    # scatter entry rules
    tasks = []
    for max_length in workload:
        for depth in DEPTHS:
            for entry in ("beat", "word"):
                for seed in seeds:
                    settings = Settings(queue_words=depth, skew=skew_rule(max_length), entry=entry)
                    tasks.append((("random", seed), "forward", max_length, settings))
    results = pool.map(measure, tasks)
    entry_table = {}
    for task, result in zip(tasks, results):
        key = (task[2], task[3].queue_words, task[3].entry)
        entry_table.setdefault(key, []).append(result.throughput_pct)
    rows = []
    for max_length in workload:
        row = [max_length]
        for depth in DEPTHS:
            for entry in ("beat", "word"):
                figures = entry_table[(max_length, depth, entry)]
                row.append(f"{figure(np.mean(figures))} / {figure(min(figures))}")
        rows.append(row)
    header = ["M"] + [f"Q {depth}, {entry}" for depth in DEPTHS for entry in ("beat", "word")]
    print(list_table("Scatter entry rule, forward, random rows, rule K", header, rows))

    # uniform rows
    max_lengths = list(range(16, 129, 2))
    cases = [("uniform", max_length) for max_length in max_lengths]
    tasks = grid(cases, max_lengths, DIRECTIONS, settings_list)
    results = pool.map(measure, tasks)
    uniform = {}
    for task, result in zip(tasks, results):
        uniform[(task[2], task[1], task[3].queue_words, task[3].skew)] = result.throughput_pct
    rows = []
    for max_length in max_lengths:
        row = [max_length, skew_rule(max_length)]
        for direction in DIRECTIONS:
            for settings in settings_list:
                row.append(figure(uniform[(max_length, direction, settings.queue_words, settings.skew)]))
        rows.append(row)
    header = ["M", "Rule K"] + [f"{direction[0].upper()} {name}" for direction in DIRECTIONS
                                for name in config_header()]
    print(list_table("Uniform rows, L = M", header, rows))

    # long and odd-lane rows
    specials = [(120, 128), (126, 128), (34, 128), (34, 34)]
    cases = [("uniform", length) for length, _ in specials]
    tasks = grid(cases, [max_length for _, max_length in specials], DIRECTIONS, settings_list)
    results = pool.map(measure, tasks)
    rows = []
    for index, (length, max_length) in enumerate(specials):
        for direction_index, direction in enumerate(DIRECTIONS):
            start = (index * len(DIRECTIONS) + direction_index) * len(settings_list)
            found = results[start:start + len(settings_list)]
            rows.append([length, max_length, direction, skew_rule(max_length)]
                        + [figure(result.throughput_pct) for result in found])
    header = ["L", "M", "Direction", "Rule K"] + config_header()
    print(list_table("Long and odd-lane rows", header, rows))

    # queue and gather peaks
    tasks = []
    for max_length in workload:
        for direction in DIRECTIONS:
            for depth in DEPTHS:
                for seed in seeds:
                    settings = Settings(queue_words=depth, skew=PROPOSED_SKEW)
                    tasks.append((("random", seed), direction, max_length, settings))
    results = pool.map(measure, tasks)
    peaks = {}
    for task, result in zip(tasks, results):
        key = (task[2], task[1], task[3].queue_words)
        found = peaks.setdefault(key, [0, 0.0, 0])
        found[0] = max(found[0], result.peak_queue)
        found[1] = max(found[1], result.full_queue_pct)
        found[2] = max(found[2], result.peak_gather_words)
    rows = []
    for (max_length, direction, depth), (queue, full, gather) in peaks.items():
        rows.append([max_length, direction, depth, queue, figure(full),
                     gather if direction == "backward" else ""])
    header = ["M", "Direction", "Q", "Queue slots", "Queue full (%)", "Gather words"]
    print(list_table(f"Peaks over seeds, K {PROPOSED_SKEW}", header, rows))

    # bounded gather store
    stores = (64, 80, 96, 112, 128, 160)
    tasks = []
    for max_length in workload:
        for depth in DEPTHS:
            for store in stores:
                for seed in seeds:
                    settings = Settings(queue_words=depth, skew=PROPOSED_SKEW,
                                        gather_store_words=store)
                    tasks.append((("random", seed), "backward", max_length, settings))
    results = pool.map(measure, tasks)
    bounded = {}
    for task, result in zip(tasks, results):
        key = (task[2], task[3].queue_words, task[3].gather_store_words)
        bounded[key] = min(bounded.get(key, 100.0), result.throughput_pct)
    rows = []
    for max_length in workload:
        for depth in DEPTHS:
            rows.append([max_length, depth] + [figure(bounded[(max_length, depth, store)])
                                               for store in stores])
    print(list_table(f"Backward, random rows, K {PROPOSED_SKEW}, bounded gather store, "
                     "minimum of seeds", ["M", "Q"] + [f"{store} words" for store in stores], rows))
    pool.close()


if __name__ == "__main__":
    main()
