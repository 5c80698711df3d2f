#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import io
import re
import sys
import tomllib
from pathlib import Path

SLOW, FAST = "SS", "FF"
IGNORED = {"current_design", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_timing_derate",
           "set_false_path", "set_multicycle_path", "set_max_delay"}
COLUMNS = ["ports", "direction", "count", "signoff_entry", "mode", "period_ps", "max_ps", "min_ps", "max_pct",
           "signoff_max_pct", "signoff_min_pct", "driver", "load_ff"]


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path} is missing ({error.strerror})")


def read_configuration(path):
    # modes, clock periods in ps and port entries of a sign-off configuration and the file that it includes
    try:
        configuration = tomllib.loads(read_text(path))
        included = {}
        if "include" in configuration:
            included = tomllib.loads(read_text(configuration["include"]))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    modes = [mode["name"] for mode in configuration.get("mode", [])]
    periods = {}
    for clock in included.get("timing", {}).get("clock", []) + configuration.get("timing", {}).get("clock", []):
        for mode in clock.get("modes", modes):
            periods.setdefault(mode, round(clock["period_ns"] * 1000, 3))
    entries = configuration.get("timing", {}).get("port", [])
    if not modes or not entries or any(mode not in periods for mode in modes):
        raise InputError(f"{path} names no modes, no port entries or no clock period for a mode")
    return modes, periods, entries


def binding(entries, port, key):
    # the entry that gives a port's key: a named one that has the key, else '*'
    for entry in entries:
        if entry["name"] != "*" and fnmatch.fnmatchcase(port, entry["name"]) and key in entry:
            return entry
    for entry in entries:
        if entry["name"] == "*" and key in entry:
            return entry
    raise InputError(f"no port entry gives {key} for {port}")


def read_sdc(path):
    # clock, reference pin and the delays, driving cells and loads of each port of a written SDC, in ps and fF
    ports = {}
    clock = None
    references = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command in IGNORED:
            continue
        match = None
        if command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports \{(\w+)\}\]", line)
            if match:
                clock = (match[1], float(match[2]))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay"
                                 r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{([^}]+)\}\]", line)
            if match:
                references.add(match[5] or "the clock port")
                for port in match[6].split():
                    ports.setdefault(port, {})[(match[1], match[4])] = float(match[2])
        elif command == "set_driving_cell":
            match = re.fullmatch(r"set_driving_cell -lib_cell (\w+) -pin \{(\w+)\}.* \[get_ports \{([^}]+)\}\]", line)
            if match:
                for port in match[3].split():
                    ports.setdefault(port, {})["driver"] = f"{match[1]}/{match[2]}"
        elif command == "set_load":
            match = re.fullmatch(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", line)
            if match:
                for port in match[2].split():
                    ports.setdefault(port, {})["load"] = float(match[1])
        if not match:
            raise InputError(f"{path} line {number}: unparsed '{line[:100]}'")
    if clock is None or not references:
        raise InputError(f"{path} has no clock or no port delays")
    return clock, sorted(references), ports


def read_table(path, columns):
    lines = read_text(path).strip().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise InputError(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path} line {number}: unparsed '{' '.join(fields)[:100]}'")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")


def group_ports(groups, ports):
    # ports of each group, given by direction and name patterns; every constrained port but the clock in one
    members = {group: [] for group in groups}
    for port, values in ports.items():
        directions = {key[0] for key in values if isinstance(key, tuple)}
        if not directions:
            continue
        found = [group for group in groups if group[1] in directions
                 and any(fnmatch.fnmatchcase(port, pattern) for pattern in group[0].split())]
        if len(found) != 1:
            raise InputError(f"port {port} falls in {len(found)} port groups of the flat timing")
        members[found[0]].append(port)
    for group, names in members.items():
        if not names:
            raise InputError(f"port group {group[0]} ({group[1]}) holds no port of the constraints")
    return members


def single(values, what):
    values = set(values)
    if len(values) != 1:
        raise InputError(f"{what} is not one value: {', '.join(str(value) for value in sorted(values, key=str))}")
    return values.pop()


def budget_rows(configuration, sdc_folder, groups):
    modes, periods, entries = configuration
    rows = []
    references = {}
    for mode in modes:
        (clock, period), references[mode], ports = read_sdc(Path(sdc_folder) / f"vpf_bank_{mode}.sdc")
        if abs(period - periods[mode]) > 0.001:
            raise InputError(f"vpf_bank_{mode}.sdc clock {clock} has a period of {period} ps, not {periods[mode]} ps")
        for (patterns, direction), names in group_ports(groups, ports).items():
            what = f"{patterns} ({direction}) in {mode}"
            maximum = single((ports[name].get((direction, "max")) for name in names), f"the maximum delay of {what}")
            minimum = single((ports[name].get((direction, "min")) for name in names), f"the minimum delay of {what}")
            key = f"{direction}_pct"
            entry = single((binding(entries, name, key)["name"] for name in names), f"the sign-off entry of {what}")
            limits = next(item for item in entries if item["name"] == entry)[key]
            if direction == "input":
                driver = single((ports[name].get("driver") for name in names), f"the driving cell of {what}")
                load = ""
                assumed = binding(entries, names[0], "driver").get("driver")
            else:
                driver = ""
                load = single((ports[name].get("load") for name in names), f"the load of {what}")
                assumed = binding(entries, names[0], "load_ff").get("load_ff")
            rows.append({"ports": patterns, "direction": direction, "count": len(names), "signoff_entry": entry,
                         "mode": mode, "period_ps": f"{period:g}", "max_ps": f"{maximum:.1f}", "min_ps": f"{minimum:.1f}",
                         "max_pct": f"{100 * maximum / period:.2f}", "signoff_max_pct": f"{limits[1]:.2f}",
                         "signoff_min_pct": f"{limits[0]:.2f}", "driver": driver,
                         "load_ff": "" if load == "" else f"{load:g}", "assumed": assumed})
    return rows, references


def compare(configuration, rows, committed):
    faults = []
    for row in rows:
        what = f"{row['ports']} ({row['direction']}) in {row['mode']}"
        period = float(row["period_ps"])
        for side in ("max", "min"):
            signed = float(row[f"signoff_{side}_pct"]) * period / 100
            if abs(float(row[f"{side}_ps"]) - signed) > 0.5:
                faults.append(f"{what}: {side} delay {row[f'{side}_ps']} ps in the SDC, {row[f'signoff_{side}_pct']}% "
                              f"of {row['period_ps']} ps ({signed:.1f} ps) in the sign-off entry {row['signoff_entry']}")
        if row["direction"] == "input" and row["driver"].split("/")[0] != row["assumed"]:
            faults.append(f"{what}: driving cell {row['driver']} in the SDC, {row['assumed']} in the sign-off entry")
        if row["direction"] == "output" and float(row["load_ff"]) != float(row["assumed"]):
            faults.append(f"{what}: load {row['load_ff']} fF in the SDC, {row['assumed']} fF in the sign-off entry")
    if committed is not None:
        fresh = {(row["ports"], row["direction"], row["mode"]): [str(row[column]) for column in COLUMNS] for row in rows}
        for row in committed:
            key = (row["ports"], row["direction"], row["mode"])
            if key not in fresh:
                faults.append(f"the budget file has a row {' '.join(key)} that the SDC does not")
            elif [row[column] for column in COLUMNS] != fresh.pop(key):
                faults.append(f"the budget file's row {' '.join(key)} differs from the SDC and the sign-off entries")
        for key in fresh:
            faults.append(f"the budget file has no row {' '.join(key)}")
    return faults


def flat_slacks(checks, modes):
    # worst flat setup slack at the slow corner and hold slack at the fast one, by mode, group and bank
    slacks = {}
    for mode in modes:
        for corner, column in ((SLOW, "setup_ps"), (FAST, "hold_ps")):
            path = Path(checks) / f"boundary_flat_{mode}_{corner}.tsv"
            for row in read_table(path, ["bank", "direction", "ports", "setup_ps", "hold_ps"]):
                value = row[column]
                if value != "":
                    value = f"{number(value, path):.1f}"
                slacks.setdefault(mode, {}).setdefault((row["ports"], row["direction"]), {}) \
                    .setdefault(row["bank"], {})[column] = value
    return slacks


def clock_rows(checks):
    rows = {}
    for corner in (SLOW, FAST):
        path = Path(checks) / f"bank_clock_func_{corner}.tsv"
        for row in read_table(path, ["bank", "pin_ps", "sinks", "first_ps", "mean_ps", "last_ps"]):
            for column in ("pin_ps", "first_ps", "mean_ps", "last_ps"):
                number(row[column], path)
            rows.setdefault(row["bank"], {})[corner] = row
    if sorted(rows) != [str(bank) for bank in range(8)] or any(len(value) != 2 for value in rows.values()):
        raise InputError(f"bank_clock_func_{SLOW}.tsv and bank_clock_func_{FAST}.tsv do not hold banks 0 to 7 at both corners")
    return rows


def tree_latency(path):
    text = read_text(path)
    mean = re.search(r"^mean_ps ([0-9.]+)$", text, re.M)
    database = re.search(r"^database (\S+)$", text, re.M)
    if not mean or not database:
        raise InputError(f"{path} lacks mean_ps or database")
    return mean[1], database[1]


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write(arguments):
    configuration = read_configuration(arguments.configuration)
    modes = configuration[0]
    slacks = flat_slacks(arguments.checks, modes)
    groups = list(slacks[modes[0]])
    rows, references = budget_rows(configuration, arguments.sdc, groups)
    faults = compare(configuration, rows, None)
    clocks = clock_rows(arguments.checks)
    latency, database = tree_latency(arguments.tree_latency)
    for mode in modes:
        if list(slacks[mode]) != groups:
            raise InputError(f"the flat timing of {mode} has other port groups than that of {modes[0]}")
        for group in groups:
            if sorted(slacks[mode][group]) != [str(bank) for bank in range(8)]:
                raise InputError(f"the flat timing of {mode} lacks a bank for {group[0]} ({group[1]})")

    table = io.StringIO()
    writer = csv.DictWriter(table, COLUMNS, extrasaction="ignore", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    Path(arguments.csv).write_text(table.getvalue())

    text = ["Budgets of vpf_bank", "===================", "",
            f"This file and ``{Path(arguments.csv).name}`` are generated by ``scripts/budget_table.py`` (``make budget-doc``) "
            f"and are not edited by hand.",
            f"They are taken from {arguments.run} (commit {arguments.commit}): the constraints that the "
            f"hand-off writes for each mode from the bank's final database, the port entries of ``{arguments.configuration}``, "
            f"and the flat timing of both levels.",
            "", "The eight copies ``u_bank0`` to ``u_bank7`` are one implementation, with one netlist, layout and set of "
            "constraints, so they share one budget.",
            "They differ in where the top places them: banks 2r and 2r+1 form row r, counted from the north edge, and the "
            "even banks of the west column are mirrored.",
            "The tables of clock arrival and flat slack below give each copy its own column or row.", "",
            "Clock", "-----", "",
            "Every port budget counts from the mean clock arrival at the bank's registers, which the constraints take at "
            "the register nearest that mean: "
            + ", ".join(f"``{' '.join(references[mode])}`` in ``{mode}``" for mode in modes) + ".",
            f"The top's clock balance takes the bank's own insertion, from its clock pin to its registers, as {latency} ps "
            f"at the slow corner, its mean measured on the bank's {database} (``make bank-views``), and the levels' shares of "
            "the insertion limit are given in Clocking, section Insertion delay.",
            "The table gives the arrival at each copy's clock pin in the flat timing, and the bank's "
            "own insertion from there to its flip-flop and SRAM clock pins, nominal, in ``func``.", ""]
    header = ["Bank", "Pin arrival SS (ps)", "Insertion SS (ps), first / mean / last", "Pin arrival FF (ps)",
              "Insertion FF (ps), first / mean / last"]
    body = []
    for bank in sorted(clocks, key=int):
        cells = [bank]
        for corner in (SLOW, FAST):
            row = clocks[bank][corner]
            cells += [row["pin_ps"], f"{row['first_ps']} / {row['mean_ps']} / {row['last_ps']}"]
        body.append(cells)
    text += list_table(header, body)

    text += ["Port budgets", "------------", "",
             "Each group of ports has one input or output delay in each mode, outside the bank, counted from the clock edge "
             "at the register named above.",
             "The minimum delay of every group is 0: an input may change at the clock edge, so the bank meets hold on its "
             "own, and the top may take an output as soon as the edge has passed.",
             "Inputs are driven by the cell named, and outputs drive the load given.",
             "The sign-off entry is the port entry of the configuration that binds the group, with its delay in percent of "
             "the period of each mode.",
             "The worst flat slack is over the eight copies, setup at SS and hold at FF in ``func``, with the copy that "
             "gives it.",
             f"``{Path(arguments.csv).name}`` holds the same budgets by mode, and ``make check-budget`` fails where it, the "
             "constraints that the hand-off writes and the sign-off entries differ by more than 0.5 ps.", ""]
    header = ["Ports", "Count", "Sign-off entry"] + [f"Delay in ``{mode}`` (ps, %)" for mode in modes] + \
        ["Driver or load", "Worst flat setup (ps, bank)", "Worst flat hold (ps, bank)"]
    body = []
    for patterns, direction in groups:
        mine = {row["mode"]: row for row in rows if (row["ports"], row["direction"]) == (patterns, direction)}
        first = mine[modes[0]]
        cells = [f"``{patterns}`` ({direction})", first["count"], f"``{first['signoff_entry']}``, {first['signoff_max_pct']}%"]
        cells += [f"{mine[mode]['max_ps']}, {mine[mode]['max_pct']}%" for mode in modes]
        cells.append(first["driver"] or f"{first['load_ff']} fF")
        for column in ("setup_ps", "hold_ps"):
            values = [(float(value[column]), bank) for bank, value in slacks[modes[0]][(patterns, direction)].items()
                      if value.get(column)]
            cells.append(f"{min(values)[0]:.1f}, {min(values)[1]}" if values else "not timed")
        body.append(cells)
    text += list_table(header, body)

    text += ["Flat slack by copy", "------------------", "",
             "Worst flat slack of the paths through each group's pins of each copy: setup at SS and hold at FF, in ps.",
             "The top's port groups are the ones above, and a dash marks a group whose paths are not timed in that mode "
             "or check.", ""]
    for mode in modes:
        text += [f"``{mode}``", "~" * (len(mode) + 4), ""]
        header = ["Ports"] + [f"Bank {bank}" for bank in range(8)]
        body = []
        for patterns, direction in groups:
            cells = [f"``{patterns}`` ({direction})"]
            for bank in range(8):
                values = slacks[mode][(patterns, direction)][str(bank)]
                cells.append(" / ".join(values.get(column) or "-" for column in ("setup_ps", "hold_ps")))
            body.append(cells)
        text += list_table(header, body)
    if faults:
        text += ["Differences", "-----------", "", "The written constraints differ from the sign-off entries here:", ""]
        text += ["- " + re.sub(r"([*_])", r"\\\1", fault) for fault in faults] + [""]
    Path(arguments.rst).write_text("\n".join(text))
    print(f"wrote {arguments.rst} and {arguments.csv}: {len(rows)} budget rows, {len(faults)} differences")


def check(arguments):
    configuration = read_configuration(arguments.configuration)
    committed = None
    if arguments.csv:
        text = read_text(arguments.csv)
        reader = csv.DictReader(io.StringIO(text))
        if reader.fieldnames != COLUMNS:
            raise InputError(f"{arguments.csv} does not start with the columns {','.join(COLUMNS)}")
        committed = list(reader)
    groups = list(dict.fromkeys((row["ports"], row["direction"]) for row in committed or []))
    if not groups:
        raise InputError("no port groups to check")
    rows, references = budget_rows(configuration, arguments.sdc, groups)
    faults = compare(configuration, rows, committed)
    for fault in faults:
        print(f"CHECK FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"CHECK PASS: {len(rows)} port groups and modes of vpf_bank agree in {arguments.configuration}, the hand-off's SDC "
          f"and {arguments.csv}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--configuration", default="signoff/vpf_bank.toml")
    parser.add_argument("--sdc", required=True, help="folder of vpf_bank_MODE.sdc")
    parser.add_argument("--checks", help="folder of the flat timing reports")
    parser.add_argument("--tree-latency", default="build/vpf_bank/results/asap7/vpf_bank/base/vpf_bank_tree_latency.txt")
    parser.add_argument("--csv", default="doc/budget_vpf_bank.csv")
    parser.add_argument("--rst", default="doc/budget_vpf_bank.rst")
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    arguments = parser.parse_args()
    try:
        if arguments.action == "write":
            if not arguments.run or not arguments.commit or not arguments.checks:
                raise InputError("the run, its commit and the flat timing folder must be given")
            write(arguments)
        else:
            check(arguments)
    except InputError as error:
        print(f"CHECK FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
