#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_budgets.py
# Budget SDC of a level from its resolved constraints
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import OrderedDict

PORTS = re.compile(r"\[get_ports (?:\{([^{}]*)\}|([^\s\[\]{}]+))\]")
DROPPED = ("current_design", "set_propagated_clock", "set_timing_derate")
WIDTH = 100


class Unreadable(Exception):
    pass


def commands(path):
    """Commands of an SDC written by the timer, continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def ports_of(words, path, number):
    """Port names of the trailing [get_ports ...] or [list [get_ports ...] ...]."""
    text = " ".join(words)
    found = ["".join(match) for match in PORTS.findall(text)]
    rest = re.sub(r"\[list|\]", " ", PORTS.sub(" ", text)).split()
    if not found or rest:
        raise Unreadable(f"{path}:{number}: not a list of ports: {text[:80]}")
    return [name for item in found for name in item.split()]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_list(names):
    """Ports as one get_ports call, in name order, wrapped at the line width."""
    lines = []
    line = ""
    for name in sorted(names, key=natural):
        if line and len(line) + len(name) + 1 > WIDTH - 20:
            lines.append(line)
            line = name
        else:
            line = f"{line} {name}".strip()
    lines.append(line)
    return "[get_ports {" + " \\\n    ".join(lines) + "}]"


def read_clocks(path):
    clocks = OrderedDict()
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, generated, period, rise, fall, mean = line.split()
        clocks[name] = {"generated": generated == "1", "period": float(period),
                        "rise": float(rise), "fall": float(fall), "mean": float(mean)}
    if not clocks:
        raise Unreadable(f"{path}: no clock")
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--source", required=True, help="the mode's SDC")
    parser.add_argument("--constraints", required=True, help="the same as written by the timer on the layout")
    parser.add_argument("--clocks", required=True, help="clocks with their mean arrival")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        clocks = read_clocks(arguments.clocks)
        clock_lines = []
        environment = OrderedDict()
        delays = OrderedDict()
        exceptions = []
        for number, line in commands(arguments.constraints):
            words = line.split()
            command = words[0]
            if command in DROPPED:
                continue
            if command == "create_clock":
                clock_lines.append(line)
            elif command == "create_generated_clock":
                name = words[words.index("-name") + 1]
                clock = clocks[name]
                clock_lines.append(f"# {name} is generated inside the block; outside it stands as a virtual clock")
                clock_lines.append(f"create_clock -name {name} -period {clock['period']:.3f} "
                                   f"-waveform {{{clock['rise']:.3f} {clock['fall']:.3f}}}")
            elif command == "set_clock_uncertainty":
                clock_lines.append(" ".join(words[:-1]) + f" [get_clocks {{{words[-1]}}}]")
            elif command in ("set_load", "set_driving_cell", "set_input_transition", "set_case_analysis"):
                at = next(index for index, word in enumerate(words) if word.startswith("[get_ports"))
                key = " ".join(words[:at])
                environment.setdefault(key, []).extend(ports_of(words[at:], arguments.constraints, number))
            elif command in ("set_input_delay", "set_output_delay"):
                kept = []
                index = 1
                while index < len(words):
                    word = words[index]
                    if word == "-reference_pin":
                        index += 3 if words[index + 1] == "[get_pins" else 2
                        continue
                    if word.startswith("[get_ports"):
                        break
                    if word != "-add_delay":
                        kept.append(word)
                    index += 1
                key = " ".join([command] + kept)
                delays.setdefault(key, []).extend(ports_of(words[index:], arguments.constraints, number))
            elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
                if "[get_pins" in line or "[get_cells" in line or "[get_nets" in line:
                    raise Unreadable(f"{arguments.constraints}:{number}: exception on inner objects, no port budget")
                exceptions.append(" ".join(words))
            else:
                raise Unreadable(f"{arguments.constraints}:{number}: {command} not read")
    except (OSError, Unreadable, KeyError, ValueError, StopIteration, IndexError) as error:
        print(f"handoff_budgets: FAIL {error}")
        return 1
    if not delays:
        print(f"handoff_budgets: FAIL no port delay in {arguments.constraints}")
        return 1

    name = os.path.basename(arguments.output)
    rule = "# " + "-" * 70
    out = [rule, f"# {name}", f"# Port budgets of {arguments.design}, {arguments.mode} mode, {arguments.corner}", rule, ""]
    out += [f"# Written by handoff_budgets.py from {arguments.source} on the routed layout at",
            f"# {arguments.corner}. Each port delay counts from the clock's mean arrival at the",
            "# block's registers, which stands here as the clock's latency. Times in ps,",
            "# loads in fF.", ""]

    out += [rule, "# Clocks", rule, ""] + clock_lines + [""]
    for clock, figures in clocks.items():
        out.append(f"set_clock_latency {figures['mean']:.3f} [get_clocks {{{clock}}}]")
    out.append("")

    out += [rule, "# Port drivers, loads and mode", rule, ""]
    for key, names in environment.items():
        out.append(f"{key} {port_list(names)}")
    out.append("")

    out += [rule, "# Port budgets", rule, ""]
    for key, names in delays.items():
        out.append(f"{key} {port_list(names)}")
    out.append("")

    if exceptions:
        out += [rule, "# Exceptions at the ports", rule, ""] + exceptions + [""]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))
    count = sum(len(names) for names in delays.values())
    print(f"handoff_budgets: {name}: {len(clocks)} clocks, {count} port delays, {len(exceptions)} exceptions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
