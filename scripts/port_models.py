"""Port timing of the hand-off models against the port budgets.

Reads the block's timing models at SS and FF (loddon_itr_slow.lib and
loddon_itr_fast.lib from `make views`), the mean clock arrival at the
registers that each view session wrote beside its model, and the port budgets
of the functional constraints. For each port group it gives the worst setup
and hold requirement of the inputs, or the latest and earliest clock-to-output
delay of the outputs at the constraints' 4 fF load, beside the group's budget.

The budgets count from the mean clock arrival L at the block's registers. A
top level that clocks its own registers at the block's L therefore sees:

  input setup   the top may use T - S - L of the cycle, against a budget B
  input hold    data may change at L after the edge; the margin is L - H
  output setup  the top has T + L - D of the cycle, against a budget B
  output hold   data changes D_min after the edge; the margin is D_min - L

with T the clock period, S and H the model's setup and hold requirement, and
D the model's clock-to-output delay, all from the clock port's edge. The
models leave out the constraints' clock uncertainty, which the top level
applies to its own paths.

Writes a plain report and, with --rst, the table that the integration notes
include. Fails on a missing model, an arc it cannot read, a port in no group,
or a group with no budget.
"""

import argparse
import datetime
import os
import re
import sys

PERIODS = {"core_clk": 1176.0, "cfg_clk": 2352.0}
LOAD_FF = 4.0

# Port groups in the order of the interface note. Each is a name pattern and
# a direction; the budget comes from the constraints.
GROUPS = [
    ("m_axi_*", "input"), ("m_axi_*", "output"),
    ("fence_*", "input"), ("fence_*", "output"),
    ("key_*", "input"),
    ("s_axil_*", "input"), ("s_axil_*", "output"),
    ("irq", "output"),
]
# Ports with no budget: the clocks themselves, the reset inputs (each passes a
# synchronizer), and the scan controls that functional use holds at 0. The
# scan data ports are timed in shift, which the functional models do not
# describe: their hold margins are in the integration notes.
UNBUDGETED = {"core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_en", "scan_mode", "VDD", "VSS"}
SCAN_DATA = ("scan_in", "scan_out")
# Groups of the pin table: ports that share a prefix count together.
PIN_GROUPS = ("m_axi_", "fence_", "key_", "s_axil_", "scan_")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--constraints", default="constraints",
                        help="folder with interfaces.tcl and func.sdc")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rst", help="also write the table as reStructuredText")
    parser.add_argument("--run", default="", help="the run that made the views, for the header")
    parser.add_argument("--lef", help="LEF abstract, for the table of pins by edge and layer")
    return parser.parse_args()


def fail(text):
    sys.exit(f"port_models: {text}")


def shown(path):
    """A path inside the checkout, from its root."""
    full = os.path.abspath(path)
    return os.path.relpath(full, ROOT) if full.startswith(ROOT + os.sep) else path


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def budgets(folder):
    """Port budgets in ps by (pattern, clock), from interfaces.tcl and func.sdc."""
    found = {}
    clock_of = {"$core_outside": "core_clk", "$cfg_outside": "cfg_clk"}
    with open(os.path.join(folder, "interfaces.tcl")) as tcl:
        for number, line in enumerate(tcl, 1):
            words = line.split()
            if words[:1] == ["budget"]:
                if len(words) != 4 or words[1] not in clock_of:
                    fail(f"interfaces.tcl:{number}: unparsed budget line: {line.strip()}")
                found[words[3]] = (clock_of[words[1]], float(words[2]))
    scan = re.compile(r"set_(input|output)_delay \{\*\}(\$\w+) -max ([0-9.]+) \[get_ports (\S+)\]")
    with open(os.path.join(folder, "func.sdc")) as sdc:
        for number, line in enumerate(sdc, 1):
            if re.match(r"\s*set_(input|output)_delay .* -max ", line):
                match = scan.match(line.strip())
                if not match or match.group(2) not in clock_of:
                    fail(f"func.sdc:{number}: unparsed port delay: {line.strip()}")
                found[match.group(4)] = (clock_of[match.group(2)], float(match.group(3)))
    if not found:
        fail("no port budget found in the constraints")
    return found


def liberty_pins(path):
    """Each pin's direction and timing arcs: {pin: (direction, [arc])}, arc a dict."""
    if not os.path.isfile(path):
        fail(f"missing model {shown(path)}")
    pins = {}
    stack = []
    pin = None
    arc = None
    table = None
    with open(path) as lib:
        for number, raw in enumerate(lib, 1):
            line = raw.strip()
            head = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if head:
                kind, name = head.groups()
                stack.append(kind)
                if kind == "pin":
                    pin = name
                    pins[pin] = {"direction": None, "arcs": []}
                elif kind == "timing" and pin is not None:
                    arc = {}
                    pins[pin]["arcs"].append(arc)
                elif arc is not None and kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    table = arc.setdefault(kind, {})
                continue
            if line == "}":
                if not stack:
                    fail(f"{shown(path)}:{number}: unbalanced brace")
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "timing":
                    arc = None
                elif kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    table = None
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and pin is not None:
                key, value = attribute.groups()
                if arc is None and key == "direction":
                    pins[pin]["direction"] = value
                elif arc is not None and table is None and key in ("related_pin", "timing_type"):
                    arc[key] = value
                continue
            values = re.match(r'(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;', line)
            if values and table is not None:
                try:
                    table[values.group(1)] = [float(word) for word in values.group(2).split(",")]
                except ValueError:
                    fail(f"{shown(path)}:{number}: unparsed table: {line}")
    if stack:
        fail(f"{shown(path)}: the file ends inside a group")
    if not pins:
        fail(f"{shown(path)}: no pin")
    return pins


def at_load(table, load):
    """A delay table's value at a load, interpolated between its indices."""
    values = table.get("values")
    index = table.get("index_1")
    if not values:
        fail("a delay table without values")
    if index is None or len(values) == 1:
        return values[0]
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1] or i == len(index) - 2:
            share = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])
    return values[-1]


def arrivals(path):
    means = {}
    if not os.path.isfile(path):
        fail(f"missing clock arrivals {shown(path)}")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 2:
                fail(f"{shown(path)}:{number}: unparsed line: {line.strip()}")
            means[words[0]] = float(words[1])
    for clock in PERIODS:
        if clock not in means:
            fail(f"{shown(path)}: no mean arrival of {clock}")
    return means


def group_figures(pins, names, direction):
    """Worst figures of one group at one corner, with the pin that sets each."""
    setup = hold = late = early = None
    clocks = set()
    for name in names:
        for arc in pins[name]["arcs"]:
            kind = arc.get("timing_type")
            clocks.add(arc.get("related_pin"))
            if kind == "setup_rising":
                value = max(arc["rise_constraint"]["values"][0], arc["fall_constraint"]["values"][0])
                setup = max(setup or (value, name), (value, name))
            elif kind == "hold_rising":
                value = max(arc["rise_constraint"]["values"][0], arc["fall_constraint"]["values"][0])
                hold = max(hold or (value, name), (value, name))
            elif kind == "rising_edge":
                rise, fall = at_load(arc["cell_rise"], LOAD_FF), at_load(arc["cell_fall"], LOAD_FF)
                late = max(late or (max(rise, fall), name), (max(rise, fall), name))
                early = min(early or (min(rise, fall), name), (min(rise, fall), name))
            else:
                fail(f"port {name}: unexpected arc {kind}")
    clocks.discard(None)
    if len(clocks) != 1:
        fail(f"ports {names[0]}...: arcs to {sorted(clocks) or 'no clock'}")
    if direction == "input" and (setup is None or hold is None):
        fail(f"input group of {names[0]} lacks a setup or hold arc")
    if direction == "output" and late is None:
        fail(f"output group of {names[0]} lacks a clock-to-output arc")
    return clocks.pop(), setup, hold, late, early


def lef_pins(path):
    """Signal pins of the LEF abstract by group, edge and layer, and the supply pins' layers."""
    if not os.path.isfile(path):
        fail(f"missing abstract {shown(path)}")
    size = None
    pin = use = layer = None
    places = {}
    supplies = {}
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{shown(path)}:{number}: unparsed SIZE line")
            elif words[0] == "PIN":
                pin, use, layer = words[1], "SIGNAL", None
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                try:
                    x0, y0, x1, y1 = (float(word) for word in words[-4:])
                except ValueError:
                    fail(f"{shown(path)}:{number}: unparsed RECT line")
                if use in ("POWER", "GROUND"):
                    supplies.setdefault(pin, set()).add(layer)
                    continue
                if size is None:
                    fail(f"{shown(path)}: a pin before the macro's SIZE")
                width, height = size
                edge = ("west" if x0 <= 0.001 else "east" if x1 >= width - 0.001 else
                        "south" if y0 <= 0.001 else "north" if y1 >= height - 0.001 else None)
                if edge is None:
                    fail(f"{shown(path)}:{number}: pin {pin} does not touch the die edge")
                places.setdefault(pin, set()).add((edge, layer))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    if not places:
        fail(f"{shown(path)}: no signal pin")
    groups = {}
    for name, spots in places.items():
        base = name.split("[")[0]
        group = next((prefix for prefix in PIN_GROUPS if base.startswith(prefix)), base)
        for spot in spots:
            groups.setdefault(group, {}).setdefault(spot, 0)
            groups[group][spot] += 1
    return size, groups, supplies


def main():
    args = arguments()
    found = budgets(args.constraints)
    slow = liberty_pins(os.path.join(args.views, "loddon_itr_slow.lib"))
    fast = liberty_pins(os.path.join(args.views, "loddon_itr_fast.lib"))
    mean_ss = arrivals(os.path.join(args.views, "slow_clock_arrival.txt"))
    mean_ff = arrivals(os.path.join(args.views, "fast_clock_arrival.txt"))
    if set(slow) != set(fast):
        fail("the SS and FF models have different pins")

    placed = set()
    unread = []
    rows = []
    for pattern, direction in GROUPS:
        regex = pattern_regex(pattern)
        names = sorted(name for name in slow
                       if slow[name]["direction"] == direction and regex.match(name.split("[")[0]))
        if not names:
            fail(f"no {direction} port matches {pattern}")
        placed.update(names)
        # A port that reaches no register (an input the design does not read)
        # has no arc: it is listed, and the group is judged by the others.
        unread.extend(name for name in names if not slow[name]["arcs"] or not fast[name]["arcs"])
        names = [name for name in names if slow[name]["arcs"] and fast[name]["arcs"]]
        if not names:
            fail(f"no {direction} port of {pattern} has a timing arc")
        budget = [found[key] for key in found if pattern_regex(key).match(names[0].split("[")[0])]
        if len(budget) != 1:
            fail(f"{len(budget)} budgets match {pattern}")
        clock, value = budget[0]
        ss = group_figures(slow, names, direction)
        ff = group_figures(fast, names, direction)
        if ss[0] != clock or ff[0] != clock:
            fail(f"{pattern}: the model times it against {ss[0]}, the budget against {clock}")
        period = PERIODS[clock]
        l_ss, l_ff = mean_ss[clock], mean_ff[clock]
        if direction == "input":
            (setup, setup_pin), (hold, hold_pin) = ss[1], ff[2]
            allowance = period - setup - l_ss
            rows.append(dict(group=pattern, direction=direction, clock=clock, budget=value, count=len(names),
                             ss=f"setup {setup:.1f}", ss_pin=setup_pin, left=allowance, setup_margin=allowance - value,
                             ff=f"hold {hold:.1f}", ff_pin=hold_pin, hold_margin=l_ff - hold))
        else:
            (late, late_pin), (early, early_pin) = ss[3], ff[4]
            allowance = period + l_ss - late
            rows.append(dict(group=pattern, direction=direction, clock=clock, budget=value, count=len(names),
                             ss=f"out {late:.1f}", ss_pin=late_pin, left=allowance, setup_margin=allowance - value,
                             ff=f"out {early:.1f}", ff_pin=early_pin, hold_margin=early - l_ff))
    rest = sorted(name for name in set(slow) - placed - UNBUDGETED if not name.startswith(SCAN_DATA))
    if rest:
        fail(f"ports in no group: {', '.join(rest[:8])}")

    lines = [
        "PORT TIMING OF THE HAND-OFF MODELS",
        f"models       {shown(os.path.join(args.views, 'loddon_itr_slow.lib'))} (SS), loddon_itr_fast.lib (FF)",
        f"run          {args.run or 'not named'}",
        f"mean arrival core_clk {mean_ss['core_clk']:.1f} ps at SS, {mean_ff['core_clk']:.1f} at FF; "
        f"cfg_clk {mean_ss['cfg_clk']:.1f} at SS, {mean_ff['cfg_clk']:.1f} at FF (from the clock port)",
        f"load         {LOAD_FF:.0f} fF on outputs; no clock uncertainty in the models",
        "columns      SS: worst setup requirement (inputs) or latest clock-to-output (outputs), ps from the clock port;",
        "             left: the cycle that the model leaves the top level, from its registers at the mean arrival;",
        "             FF: worst hold requirement (inputs) or earliest clock-to-output (outputs); hold margin",
        "",
        f"{'group':<12}{'dir':<7}{'clock':<10}{'ports':>6}{'budget':>8}  {'SS':<14}{'left':>8}{'setup':>8}  "
        f"{'FF':<14}{'hold':>8}  worst pins (SS, FF)",
    ]
    for row in rows:
        lines.append(f"{row['group']:<12}{row['direction']:<7}{row['clock']:<10}{row['count']:>6}{row['budget']:>8.0f}  "
                     f"{row['ss']:<14}{row['left']:>8.1f}{row['setup_margin']:>+8.1f}  {row['ff']:<14}"
                     f"{row['hold_margin']:>+8.1f}  {row['ss_pin']}, {row['ff_pin']}")
    worst_setup = min(rows, key=lambda row: row["setup_margin"])
    worst_hold = min(rows, key=lambda row: row["hold_margin"])
    lines += ["",
              f"least setup margin {worst_setup['setup_margin']:+.1f} ps ({worst_setup['group']} {worst_setup['direction']}), "
              f"least hold margin {worst_hold['hold_margin']:+.1f} ps ({worst_hold['group']} {worst_hold['direction']})",
              "ports without a budget: " + ", ".join(sorted(UNBUDGETED & set(slow))),
              "not judged here: scan_in and scan_out, timed in shift mode",
              "ports without a timing arc in the models (inputs that reach no register, constant outputs): " + (", ".join(unread) or "none")]
    pin_rows = []
    if args.lef:
        size, groups, supplies = lef_pins(args.lef)
        lines += ["", f"PINS BY EDGE AND LAYER ({shown(args.lef)}, {size[0]:.3f} x {size[1]:.3f} um)"]
        for group in sorted(groups):
            spots = ", ".join(f"{count} {edge} {layer}" for (edge, layer), count in sorted(groups[group].items()))
            label = group + "*" if group.endswith("_") else group
            lines.append(f"{label:<12}{spots}")
            pin_rows.append((label, spots))
        lines.append("supply pins  " + ", ".join(f"{name} on {', '.join(sorted(layers))}"
                                                for name, layers in sorted(supplies.items())))
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.rst:
        header = ["group", "clock", "budget", "SS, from clock port", "left to top", "setup margin",
                  "FF, from clock port", "hold margin"]
        body = [[f"``{row['group']}`` {row['direction']}s", row["clock"], f"{row['budget']:.0f}",
                 row["ss"].replace("out", "clock-to-out"), f"{row['left']:.1f}", f"{row['setup_margin']:+.1f}",
                 row["ff"].replace("out", "clock-to-out"), f"{row['hold_margin']:+.1f}"] for row in rows]
        widths = [max(len(text) for text in column) for column in zip(header, *body)]
        rule = " ".join("=" * width for width in widths)
        table = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        table += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
        table.append(rule)
        stamp = datetime.date.today().isoformat()
        with open(args.rst, "w") as out:
            out.write(f".. Generated by scripts/port_models.py from the SS and FF timing models of\n"
                      f"   {args.run or 'an unnamed run'} on {stamp}; do not edit by hand.\n\n")
            out.write("\n".join(table) + "\n\n")
            if pin_rows:
                widths = [max(len("pins"), *(len(f"``{row[0]}``") for row in pin_rows)),
                          max(len("count, edge and layer"), *(len(row[1]) for row in pin_rows))]
                rule = "=" * widths[0] + " " + "=" * widths[1]
                out.write("Pins by edge and layer, from the LEF abstract:\n\n" + rule + "\n"
                          + "pins".ljust(widths[0]) + " count, edge and layer\n" + rule + "\n")
                for label, spots in pin_rows:
                    out.write(f"``{label}``".ljust(widths[0]) + " " + spots + "\n")
                out.write(rule + "\n\n")
            out.write(f"All times in ps. Mean register arrival from the clock port: core_clk "
                      f"{mean_ss['core_clk']:.1f} at SS and {mean_ff['core_clk']:.1f} at FF, cfg_clk "
                      f"{mean_ss['cfg_clk']:.1f} and {mean_ff['cfg_clk']:.1f}. Outputs at {LOAD_FF:.0f} fF.\n")


if __name__ == "__main__":
    main()
