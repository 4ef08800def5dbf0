#!/usr/bin/env python3
"""Power of two releases by unit and class side by side, and each clock-gating measure's saving against its estimate."""

import argparse
import json
import re
import sys
from pathlib import Path

CLASSES = ("flops", "clock tree", "clock gates", "SRAMs", "logic", "buffers and rest", "SRAM allowance")
GLUE = "top-level glue"
SPECIAL = ("top-level glue", "spare groups", "taps and fill")

# Each measure: the estimate's row, the units and classes that it saves in,
# and whether the clock gates of those units are its cost. The memories are
# the units with SRAM power.
MEMORIES = "memories"
MEASURES = [
    ("Pass-active enable, ``u_dwell_end`` datapath", "Pass-active enable, ``u_dwell_end``",
     ["u_dwell_end"], ["flops", "clock tree"], True),
    ("Pass-active enable, ``u_ffactor`` datapath", "Pass-active enable, ``u_ffactor``",
     ["u_ffactor"], ["flops", "clock tree"], True),
    ("Gate on each SRAM port", "Gate on each SRAM port", MEMORIES, ["SRAMs"], True),
    ("Load enables, clutter predictor and tracker words", "Load enables",
     ["u_clutter_predictor", "u_alert_tracker"], ["flops", "clock tree"], True),
    ("Stage valids, derotator, notch and pulse pair", "Stage valids",
     ["u_cordic_rotate", "u_notch_filter", "u_pulse_pair"], ["flops", "clock tree"], True),
    ("Data gating of multiplier and CORDIC operands", "Data gating",
     ["u_clutter_predictor", "u_cordic_rotate", "u_notch_filter", "u_pulse_pair"], ["logic"], False),
]


class CompareError(Exception):
    pass


def read_table(path):
    """{unit: {class: mW}} of a table that power_table.py wrote, its rows and total checked."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}") from error
    header = ["unit", *CLASSES, "total"]
    if not lines or lines[0].split("\t") != header:
        raise CompareError(f"{path}:1: the header is not {' | '.join(header)}")
    table = {}
    total = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CompareError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        try:
            values = [float(field) for field in fields[1:]]
        except ValueError:
            raise CompareError(f"{path}:{number}: a figure that is not a number") from None
        if abs(sum(values[:-1]) - values[-1]) > 0.001:
            raise CompareError(f"{path}:{number}: the row of {fields[0]} does not add up to its total")
        row = dict(zip(CLASSES, values[:-1]))
        if fields[0] == "total":
            total = row
        elif fields[0] in table:
            raise CompareError(f"{path}:{number}: unit {fields[0]} is listed twice")
        else:
            table[fields[0]] = row
    if total is None or not table:
        raise CompareError(f"{path}: no units, or no total row")
    for column in CLASSES:
        if abs(sum(row[column] for row in table.values()) - total[column]) > 0.001 * len(table):
            raise CompareError(f"{path}: the {column} column does not add up to its total")
    return table


def read_estimates(path):
    """{measure: mW} from the list-table of power_estimate.py."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}") from error
    rows = re.findall(r"^   \* - (.+)\n     - (.+)\n     - (.+)$", text, re.M)
    estimates = {}
    for measure, _, saved in rows[1:]:
        try:
            estimates[measure] = float(saved)
        except ValueError:
            raise CompareError(f"{path}: the estimate of {measure} is not a number: {saved!r}") from None
    return estimates


def read_activity(path):
    try:
        activity = json.loads(Path(path).read_text())
        return activity["duty"], activity["flops"], activity["gated_flops"]
    except (OSError, ValueError, KeyError) as error:
        raise CompareError(f"cannot read {path}: {error}") from error


def label(unit):
    return unit if unit in SPECIAL else f"``{unit}``"


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def signed(value):
    return f"{value:+.2f}" if round(value, 2) else "0.00"


def total(table, units, classes):
    return sum(table.get(unit, {}).get(column, 0.0) for unit in units for column in classes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="table of the earlier release (tsv of power_table.py)")
    parser.add_argument("--after", required=True, help="table of the later release")
    parser.add_argument("--idle-before", required=True)
    parser.add_argument("--idle-after", required=True)
    parser.add_argument("--estimates", required=True, help="list-table of power_estimate.py")
    parser.add_argument("--activity-before", required=True, help="activity.json of the earlier release")
    parser.add_argument("--activity-after", required=True)
    parser.add_argument("--names", nargs=2, default=["2.1", "2.2"], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", required=True, help="difference by unit and class")
    args = parser.parse_args()
    old, new = args.names

    try:
        before, after = read_table(args.before), read_table(args.after)
        idle_before, idle_after = read_table(args.idle_before), read_table(args.idle_after)
        estimates = read_estimates(args.estimates)
        duty_before, flops_before, gated_before = read_activity(args.activity_before)
        duty_after, flops_after, gated_after = read_activity(args.activity_after)
        memories = sorted(unit for unit, row in before.items() if row["SRAMs"] > 0)
        if memories != sorted(unit for unit, row in after.items() if row["SRAMs"] > 0):
            raise CompareError("the two releases have their SRAMs in different units")
        for memory in memories:
            for port in ("write", "read"):
                for duty, name in ((duty_before, args.activity_before), (duty_after, args.activity_after)):
                    if f"{memory} {port}" not in duty:
                        raise CompareError(f"{name} has no duty for the {port} port of {memory}")
        missing = [estimate for estimate, *_ in MEASURES if estimate not in estimates]
        if missing:
            raise CompareError(f"{args.estimates} has no estimate for {', '.join(missing)}")
    except CompareError as error:
        print(f"FAIL power compare: {error}")
        return 1

    units = [unit for unit in before if unit not in SPECIAL]
    units += [unit for unit in after if unit not in before and unit not in SPECIAL]
    units.sort(key=lambda unit: -sum(before.get(unit, {}).values()))
    units += [unit for unit in SPECIAL if unit in before or unit in after]
    tables = []

    # By unit
    rows = []
    for unit in units:
        old_mw, new_mw = total(before, [unit], CLASSES), total(after, [unit], CLASSES)
        rows.append([label(unit), f"{old_mw:.2f}", f"{new_mw:.2f}", signed(new_mw - old_mw)])
    grand_before, grand_after = total(before, units, CLASSES), total(after, units, CLASSES)
    rows.append(["total", f"{grand_before:.2f}", f"{grand_after:.2f}", signed(grand_after - grand_before)])
    tables.append(list_table(f"Workload power at tt by unit, {old} and {new} (mW)",
                             ["Unit", old, new, "Difference"], rows))

    # By class, in the workload and at rest
    rows = []
    for column in [*CLASSES, "total"]:
        classes = CLASSES if column == "total" else [column]
        figures = [total(table, table, classes) for table in (before, after, idle_before, idle_after)]
        rows.append([column[0].upper() + column[1:] if column != "total" else column,
                     f"{figures[0]:.2f}", f"{figures[1]:.2f}", signed(figures[1] - figures[0]),
                     f"{figures[2]:.2f}", f"{figures[3]:.2f}", signed(figures[3] - figures[2])])
    tables.append(list_table(f"Power at tt by class, {old} and {new} (mW)",
                             ["Class", f"Workload {old}", f"Workload {new}", "Difference",
                              f"Idle {old}", f"Idle {new}", "Difference"], rows))

    # SRAMs, each with the duty of its ports
    rows = []
    for memory in memories:
        old_mw, new_mw = before[memory]["SRAMs"], after[memory]["SRAMs"]
        rows.append([label(memory)]
                    + [f"{100 * duty[f'{memory} {port}']:.1f}" for duty in (duty_before, duty_after)
                       for port in ("write", "read")]
                    + [f"{old_mw:.2f}", f"{new_mw:.2f}", signed(new_mw - old_mw)])
    old_mw, new_mw = total(before, memories, ["SRAMs"]), total(after, memories, ["SRAMs"])
    rows.append(["total", "", "", "", "", f"{old_mw:.2f}", f"{new_mw:.2f}", signed(new_mw - old_mw)])
    tables.append(list_table(f"SRAM Liberty power in the workload at tt, with the share of cycles in which each "
                             f"port has an access", ["Memory", f"Write {old} (%)", f"Read {old} (%)",
                                                     f"Write {new} (%)", f"Read {new} (%)", f"{old} (mW)",
                                                     f"{new} (mW)", "Difference"], rows))

    # Flops behind a clock gate, the units with none in either release in one row
    rows = []
    ungated = [0, 0, 0, 0]
    for unit in [unit for unit in units if unit in flops_before or unit in flops_after]:
        counts = [flops_before.get(unit, 0), gated_before.get(unit, 0), flops_after.get(unit, 0),
                  gated_after.get(unit, 0)]
        if not counts[1] and not counts[3]:
            ungated = [sum(pair) for pair in zip(ungated, counts)]
            continue
        share = 100 * counts[3] / counts[2] if counts[2] else 0.0
        rows.append([label(unit), *(f"{count:,}" for count in counts), f"{share:.1f}"])
    if ungated[0] or ungated[2]:
        rows.append(["every other unit", *(f"{count:,}" for count in ungated), "0.0"])
    counts = [sum(flops_before.values()), sum(gated_before.values()), sum(flops_after.values()),
              sum(gated_after.values())]
    rows.append(["total", *(f"{count:,}" for count in counts), f"{100 * counts[3] / counts[2]:.1f}"])
    tables.append(list_table(f"Flops behind a clock gate, {old} and {new}",
                             ["Unit", f"Flops {old}", f"Gated {old}", f"Flops {new}", f"Gated {new}",
                              f"Share {new} (%)"], rows))

    # Measures: what each saved in its own units and classes, less its gates
    rows = []
    counted = {}
    sums = [0.0, 0.0, 0.0, 0.0]
    for estimate, name, measure_units, classes, gated in MEASURES:
        where = memories if measure_units == MEMORIES else measure_units
        saved = total(before, where, classes) - total(after, where, classes)
        cost = total(after, where, ["clock gates"]) - total(before, where, ["clock gates"]) if gated else 0.0
        for unit in where:
            for column in classes + (["clock gates"] if gated else []):
                if (unit, column) in counted:
                    print(f"FAIL power compare: {unit} {column} is counted by two measures")
                    return 1
                counted[(unit, column)] = name
        figures = [estimates[estimate], saved, cost, saved - cost]
        sums = [total_so_far + figure for total_so_far, figure in zip(sums, figures)]
        units_text = "the memories" if measure_units == MEMORIES else ", ".join(f"``{unit}``" for unit in where)
        rows.append([name, f"{', '.join(classes)} of {units_text}", f"{figures[0]:.1f}", f"{saved:.2f}",
                     f"{cost:.2f}", f"{saved - cost:.2f}"])
    rest = (grand_before - grand_after) - sums[3]
    glue_tree = total(before, [GLUE], ["clock tree"]) - total(after, [GLUE], ["clock tree"])
    rows.append(["Rest of the block", f"clock tree of {GLUE} ({glue_tree:.2f}) and every class and unit above "
                 "not counted by a measure", "", f"{rest:.2f}", "", f"{rest:.2f}"])
    rows.append(["total", "", f"{sums[0]:.1f}", f"{sums[1] + rest:.2f}", f"{sums[2]:.2f}",
                 f"{grand_before - grand_after:.2f}"])
    tables.append(list_table(f"Each measure in the workload at tt, estimated and measured ({old} less {new}, mW)",
                             ["Measure", "Measured on", "Estimated", "Saved", "Gates", "Net"], rows))

    text = "\n\n".join(tables) + "\n"
    Path(args.rst).write_text(text)
    lines = ["unit\t" + "\t".join(CLASSES) + "\ttotal"]
    for unit in units:
        differences = [after.get(unit, {}).get(column, 0.0) - before.get(unit, {}).get(column, 0.0)
                       for column in CLASSES]
        lines.append(unit + "".join(f"\t{value:.4f}" for value in differences) + f"\t{sum(differences):.4f}")
    Path(args.tsv).write_text("\n".join(lines) + "\n")
    print(text)
    print(f"{old} draws {grand_before:.2f} mW and {new} {grand_after:.2f} mW in the workload "
          f"({grand_after - grand_before:+.2f} mW, {100 * (grand_after - grand_before) / grand_before:+.1f}%), "
          f"and at rest {total(idle_before, idle_before, CLASSES):.2f} and {total(idle_after, idle_after, CLASSES):.2f} mW")
    print(f"PASS power compare: {len(units)} units, {len(memories)} memories and {len(MEASURES)} measures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
