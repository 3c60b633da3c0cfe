#!/usr/bin/python3
# ============================================================================
# power_report.py  Power report of the routed block by unit
# ============================================================================

import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

UNITS = [
    ("u_input",                      "Input stage"),
    ("u_product",                    "Product array"),
    ("u_filter",                     "Estimate filter"),
    ("u_capture",                    "Capture unit"),
    ("u_rotation_array.g_cell[*]",   "Rotation cell *"),
    ("u_rotation_array.u_rsqrt",     "Reciprocal square root"),
    ("u_rotation_array.u_sequencer", "Adaptation sequencer"),
    ("u_rotation_array",             "Rotation array, other"),
    ("u_regport",                    "Register port"),
    ("u_config",                     "Configuration"),
]
CLOCK_TREE = "Clock tree"
TOP_LEVEL = "Other top-level cells"
CLASSES = ["clock", "register", "combinational"]
CLASS_GROUPS = {"clock": "Clock", "register": "Sequential", "combinational": "Combinational", "macro": "Macro"}
STATES = {
    "full_load":    "both carriers, adaptation running",
    "partial_load": "both carriers, adaptation frozen",
    "idle":         "both carriers muted",
}

# Clock pin of each macro port and the enable that makes an access
CLOCK_ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}

# OpenSTA sums the groups in single precision
SUM_TOLERANCE = 1e-4


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Analysis files
# ----------------------------------------------------------------------------


def read_instances(path):
    if not path.exists():
        raise ReportError(f"no instance table {path}")
    instances = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            name, master, kind = fields[:3]
            if kind not in CLASSES + ["macro", "none"]:
                raise ReportError(f"{path}:{number}: unknown class {kind}")
            try:
                power = [float(value) for value in fields[3:]]
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()[:80]}'") from None
            instances[name] = (master, kind, *power)
    if not instances:
        raise ReportError(f"{path} is empty")
    return instances


def read_nets(path):
    if not path.exists():
        raise ReportError(f"no net table {path}")
    loads = collections.defaultdict(set)
    connected = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            drivers, sinks = fields[0].split(), fields[1].split()
            connected.update(drivers, sinks)
            for driver in drivers:
                loads[driver].update(sinks)
    return loads, connected


def read_macro_pins(path):
    if not path.exists():
        raise ReportError(f"no macro pin table {path}")
    pins = collections.defaultdict(dict)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                instance, master, pin, density, duty = fields[:5]
                pins[instance][pin] = (master, float(density), float(duty))
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()[:80]}'") from None
    return pins


def read_activity(path, names):
    if not path.exists():
        raise ReportError(f"no activity file {path}")
    found = {}
    with open(path) as stream:
        for line in stream:
            name, _, rest = line.partition(" ")
            if name in names:
                density, duty = rest.split()
                found[name] = (float(density), float(duty))
    return found

# ----------------------------------------------------------------------------
# Macro Liberty
# ----------------------------------------------------------------------------


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise ReportError("unbalanced braces in a Liberty group")


def clock_energy(path):
    """Mean of the largest rise and fall energy of each clock pin, in joules."""
    text = pathlib.Path(path).read_text()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)(m?V)"?', text)
    if not capacitance or not voltage:
        raise ReportError(f"{path}: no capacitance or voltage unit")
    farads = {"pf": 1e-12, "ff": 1e-15}.get(capacitance.group(2).lower())
    if farads is None:
        raise ReportError(f"{path}: unknown capacitance unit {capacitance.group(2)}")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    unit = float(capacitance.group(1)) * farads * volts ** 2

    energies = {}
    for pin in CLOCK_ENABLES:
        match = re.search(rf"\bpin\s*\(\s*{pin}\s*\)\s*\{{", text)
        if not match:
            continue
        body = group_body(text, match.start())
        if "internal_power" not in body:
            raise ReportError(f"{path}: clock pin {pin} has no internal power")
        if re.search(r"\bwhen\s*:", body):
            raise ReportError(f"{path}: clock pin {pin} has conditional internal power, which is not handled")
        edges = []
        for kind in ("rise_power", "fall_power"):
            tables = re.findall(rf"{kind}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(([^)]*)\)", body)
            values = [float(value) for table in tables for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", table)]
            if not values:
                raise ReportError(f"{path}: clock pin {pin} has no {kind} table")
            edges.append(max(values))
        energies[pin] = sum(edges) / 2 * unit
    if not energies:
        raise ReportError(f"{path}: no clock pin among {' '.join(CLOCK_ENABLES)}")
    return energies

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------


def unit_of(name):
    for prefix, unit in UNITS:
        if "*" in prefix:
            match = re.match(re.escape(prefix).replace(r"\*", r"(\d+)") + r"\.", name)
            if match:
                return unit.replace("*", match.group(1))
        elif name.startswith(prefix + "."):
            return unit
    return None


def attribute(instances, loads):
    """Unit of every cell. Cells with generated names take the unit of their loads."""
    units = {}
    pending = []
    for name, (_, kind, *_) in instances.items():
        if kind == "none":
            continue
        unit = unit_of(name)
        if unit:
            units[name] = unit
        elif kind == "clock":
            units[name] = CLOCK_TREE
        elif "." in name:
            units[name] = TOP_LEVEL
        else:
            pending.append(name)

    # Nearest loads first, the majority unit among them. The clock tree does
    # not vote, so that a unit gate enable stays with the top level.
    by_load = set()
    while pending:
        decided = {}
        for name in pending:
            votes = collections.Counter(units[load] for load in loads.get(name, ())
                                        if units.get(load, CLOCK_TREE) != CLOCK_TREE)
            if votes:
                decided[name] = max(sorted(votes), key=votes.get)
        if not decided:
            break
        units.update(decided)
        by_load.update(decided)
        pending = [name for name in pending if name not in decided]
    for name in pending:
        units[name] = TOP_LEVEL
    return units, by_load


def unit_order(units):
    names = []
    for prefix, unit in UNITS:
        if "*" in prefix:
            found = sorted({value for value in units.values() if re.fullmatch(unit.replace("*", r"\d+"), value)},
                           key=lambda value: int(value.split()[-1]))
            if not found:
                raise ReportError(f"no cell of {prefix} in the netlist")
            names += found
        else:
            names.append(unit)
    return names + [CLOCK_TREE, TOP_LEVEL]


def split_power(instances, units):
    """mW by unit and class, dynamic power per class and leakage apart."""
    table = collections.defaultdict(collections.Counter)
    for name, unit in units.items():
        _, kind, internal, switching, leakage = instances[name]
        if kind == "macro":
            continue
        table[unit][kind] += (internal + switching) * 1e3
        table[unit]["leakage"] += leakage * 1e3
    return table

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------


def read_config(path):
    config = tomllib.loads(path.read_text())
    included = config.get("include", [])
    for child in [included] if isinstance(included, str) else included:
        for key, value in read_config(ROOT / child).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def signoff_figures(path, sha256):
    if not path.exists():
        raise ReportError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    databases = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    if sha256 not in databases.values():
        return None
    try:
        power = report["checks"]["power"]
        figures = {key: power["figures"][key]["value"]
                   for key in ("power_mw", "macro_power_mw", "workload_ns")}
    except (KeyError, TypeError):
        raise ReportError(f"{path}: no power figures") from None
    figures["database"] = next(name for name, digest in databases.items() if digest == sha256)
    return figures

# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------


def table(headers, rows, right=None):
    """reStructuredText simple table, numbers right-aligned."""
    right = right or [index > 0 for index in range(len(headers))]
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells + [headers]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        text = "  ".join(value.rjust(width) if right[index] else value.ljust(width)
                         for index, (value, width) in enumerate(zip(row, widths)))
        return text.rstrip()

    return [rule, line(headers), rule] + [line(row) for row in cells] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    words, lines, current = text.split(), [], ""
    for word in words:
        if current and len(current) + 1 + len(word) > 78:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + [current, ""]


def count(value):
    words = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"]
    return words[value] if value < len(words) else str(value)


def series(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def shown(path):
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def mw(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.1f}%"


def limit(value):
    return f"{100 * value:g}%"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def write_report(build, folder, signoff=None):
    summary_path = build / "results.json"
    if not summary_path.exists():
        raise ReportError(f"no analysis summary {summary_path}")
    summary = json.loads(summary_path.read_text())
    workloads = summary["workloads"]
    for name in STATES:
        if name not in workloads:
            raise ReportError(f"workload {name} is missing from {summary_path}")
    design = json.loads((ROOT / summary.get("design", "design.json")).read_text())["top"]

    loads, connected = read_nets(build / summary["nets"])
    instances = {name: read_instances(build / workloads[name]["instances"]) for name in STATES}
    reference = instances["full_load"]
    for name, table_ in instances.items():
        if table_.keys() != reference.keys():
            raise ReportError(f"the instance tables of full_load and {name} differ")
    for name, (master, kind, *_) in reference.items():
        if kind == "none" and name in connected:
            raise ReportError(f"{name} ({master}) is connected but has no Liberty model")
        if kind != "none" and name not in connected:
            raise ReportError(f"{name} ({master}) is missing from the net table")

    units, by_load = attribute(reference, loads)
    order = unit_order(units)
    present = set(units.values())
    for unit in order[:-2]:
        if unit not in present:
            raise ReportError(f"no cell of unit '{unit}' in the netlist")
    splits = {name: split_power(instances[name], units) for name in STATES}

    # Class sums against report_power
    worst = 0.0
    for name in STATES:
        groups = workloads[name]["groups"]
        for kind, group in CLASS_GROUPS.items():
            own = sum(sum(values[2:]) for values in instances[name].values() if values[1] == kind)
            theirs = groups[group][3]
            if abs(own - theirs) > SUM_TOLERANCE * abs(theirs) + 1e-9:
                raise ReportError(f"{name}: {kind} cells sum to {own * 1e3:.6f} mW, report_power gives "
                                  f"{group} {theirs * 1e3:.6f} mW")
            worst = max(worst, abs(own - theirs))

    # Macros
    macro_pins = {name: read_macro_pins(build / workloads[name]["macro_pins"]) for name in STATES}
    macros = sorted(name for name, values in reference.items() if values[1] == "macro")
    if not macros:
        raise ReportError("no macro in the instance table")
    energies = {}
    for library in workloads["full_load"]["macro_libs"]:
        energies[pathlib.Path(library).stem] = clock_energy(library)
    cycle_rates = {}
    for name in STATES:
        clock = read_activity(build / workloads[name]["activity"], {"clk"}).get("clk")
        if not clock or clock[0] <= 0:
            raise ReportError(f"{name}: no clk activity in {workloads[name]['activity']}")
        cycle_rates[name] = clock[0] / 2
    idle_flags = read_activity(build / workloads["idle"]["activity"], {"capture_active"})

    access = {}
    for name in STATES:
        for macro in macros:
            master = reference[macro][0]
            if master not in energies:
                raise ReportError(f"no Liberty read for {master}")
            pins = macro_pins[name].get(macro)
            if not pins:
                raise ReportError(f"{name}: no pin activity of {macro}")
            clock_power = 0.0
            for clock, energy in energies[master].items():
                enable = CLOCK_ENABLES[clock]
                if clock not in pins or enable not in pins:
                    raise ReportError(f"{name}: {macro} has no activity on {clock} or {enable}")
                density, enable_duty = pins[clock][1], pins[enable][2]
                power = energy * density
                clock_power += power

                # An enabled cycle keeps its two edges
                idle_edges = max(0.0, density - 2 * cycle_rates[name] * enable_duty)
                access[name, macro, clock] = {
                    "energy": energy, "edges": density / cycle_rates[name], "enable": enable_duty,
                    "power": power, "saving": energy * idle_edges}
            internal = instances[name][macro][2]
            if clock_power > internal * (1 + SUM_TOLERANCE) + 1e-9:
                raise ReportError(f"{name}: clock pins of {macro} give {clock_power * 1e3:.3f} mW, more than "
                                  f"its internal power of {internal * 1e3:.3f} mW")

    lines = write_text(design, summary, workloads, reference, units, by_load, order, splits, worst,
                       macros, instances, energies, access, idle_flags, signoff)
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / f"{design}_power.rst"
    path.write_text("\n".join(lines).rstrip() + "\n")
    return path


def write_text(design, summary, workloads, reference, units, by_load, order, splits, worst,
               macros, instances, energies, access, idle_flags, signoff):
    full, idle = workloads["full_load"], workloads["idle"]
    ratios = summary["ratios"]
    targets = summary.get("targets")
    label = summary["label"]
    lines = [".. " + "=" * 76, f".. {design}_power.rst  Workload power of the routed block", ".. " + "=" * 76,
             ".. Written by scripts/power_report.py", ""]
    title = f"{design} workload power"
    lines += ["=" * len(title), title, "=" * len(title), ""]

    # Summary
    lines += heading("1. Summary", "=")
    lines += paragraph(
        f"At full load at TT the standard cells of the block draw {full['standard_mw']:.2f} mW and its "
        f"{count(len(macros))} macros an estimated {full['macro_mw']:.2f} mW. Idle standard-cell power is "
        f"{percent(ratios['idle']['ratio'])} of full load and partial-load power "
        f"{percent(ratios['partial_load']['ratio'])}, against the specification's limits of "
        f"{limit(ratios['idle']['limit'])} and {limit(ratios['partial_load']['limit'])}. The figures come "
        f"from {label}, with activity from a gate-level simulation of its final netlist.")
    lines += paragraph("The power of each workload is given in the following table. Macro figures are "
                       "estimates, because the SRAMs have an abstract and a typical Liberty view only.")
    rows = [[name, mw(workloads[name]["standard_mw"]), mw(workloads[name]["macro_mw"]),
             mw(workloads[name]["standard_mw"] + workloads[name]["macro_mw"])] for name in STATES]
    total = "Whole block, estimate (mW)" if targets else "Total, estimate (mW)"
    lines += table(["Workload", "Standard cells (mW)", "Macros, estimate (mW)", total], rows,
                   [False, True, True, True])
    lines += paragraph("The ratios of standard-cell power that the specification limits are given in the "
                       "following table.")
    rows = [[f"{name} / full_load", percent(values["ratio"]), limit(values["limit"]), values["verdict"]]
            for name, values in ratios.items()]
    lines += table(["Ratio", "Measured", "Limit", "Result"], rows, [False, True, True, False])
    if targets:
        lines += target_text(targets)

    # Layout and workloads
    lines += heading("2. Layout and workloads", "=")
    lines += paragraph("The analysed layout is given in the following table.")
    rows = [["Layout", label], ["Database", summary["database"]], ["SHA-256", summary["sha256"][:16]],
            ["Netlist", summary["netlist"]], ["Parasitics", summary["spef"]],
            ["Libraries", "TT, LVT and SLVT standard cells, typical macro Liberty"]]
    lines += table(["Item", "Value"], rows, [False, False])
    lines += paragraph("Each workload is a window of the bench run between two register pauses. The "
                       "windows are given in the following table, and every bench run in it passed.")
    rows = [[name, f"{workloads[name]['samples'][0]}..{workloads[name]['samples'][1]}",
             f"{workloads[name]['cycles']:,}", STATES[name]] for name in STATES]
    lines += table(["Workload", "Samples", "Cycles", "State"], rows, [False, False, True, False])
    counts = full["counts"]
    lines += paragraph(
        f"The trace annotates {counts['drivers']:,} of {counts['all_drivers']:,} connected cell outputs, "
        f"{counts['flops']:,} of {counts['all_flops']:,} flops and {counts['gates']} of {counts['all_gates']} "
        f"clock gates in every workload.")

    # Units
    lines += heading("3. Units", "=")
    lines += paragraph(
        "A cell belongs to the unit whose instance prefix it carries. The clock tree row holds the "
        "top-level cells of the clock network, which are the clock buffers and the unit clock gates at the "
        "root. Cells with generated names, which are most of the logic and the hold and repair buffers, take "
        "the unit of the cells that they drive, the nearest first and the majority among them. A cell "
        "that reaches no unit (port buffers, reset synchronizers, unit gate enables) is counted with the "
        "other top-level cells. The units are given in the following table.")
    prefixes = {}
    for prefix, unit in UNITS:
        for name in order:
            if re.fullmatch(re.escape(unit).replace(r"\*", r"(\d+)"), name):
                prefixes[name] = prefix.replace("[*]", "[" + name.split()[-1] + "]") if "*" in prefix else prefix
    prefixes[CLOCK_TREE] = "clock network, top level"
    prefixes[TOP_LEVEL] = "top level"
    cells = collections.Counter(unit for name, unit in units.items() if reference[name][1] != "macro")
    loaded = collections.Counter(units[name] for name in by_load)
    rows = [[unit, prefixes[unit], f"{cells[unit]:,}", f"{loaded[unit]:,}"] for unit in order]
    rows.append(["All", "", f"{sum(cells.values()):,}", f"{sum(loaded.values()):,}"])
    lines += table(["Unit", "Instances", "Cells", "By load"], rows, [False, False, True, True])

    # Standard cells by unit
    lines += heading("4. Standard-cell power by unit", "=")
    lines += paragraph(
        "Dynamic power (internal and switching) is split by class. Clock network is every cell whose "
        "outputs are all in the clock network, so clock gates inside a unit count there too. The clock "
        "power of the register pins belongs to the registers. Leakage of every class is given apart. "
        f"The class sums agree with the groups of report_power within {worst * 1e6:.2f} uW.")
    for index, name in enumerate(STATES, 1):
        lines += heading(f"4.{index} {name}", "-")
        lines += paragraph(f"The standard-cell power of {name} is given in the following table in mW.")
        split = splits[name]
        rows = []
        for unit in order:
            values = [split[unit][kind] for kind in CLASSES] + [split[unit]["leakage"]]
            rows.append([unit] + [mw(value) for value in values] + [mw(sum(values))])
        totals = [sum(split[unit][kind] for unit in order) for kind in CLASSES + ["leakage"]]
        rows.append(["All"] + [mw(value) for value in totals] + [mw(sum(totals))])
        lines += table(["Unit", "Clock network", "Registers", "Combinational", "Leakage", "Total"], rows)
    lines += heading("4.4 Classes", "-")
    lines += paragraph("The class totals of the three workloads are given in the following table in mW.")
    rows = []
    for kind, title_ in zip(CLASSES + ["leakage"], ["Clock network", "Registers", "Combinational", "Leakage"]):
        rows.append([title_] + [mw(sum(splits[name][unit][kind] for unit in order)) for name in STATES])
    rows.append(["All"] + [mw(workloads[name]["standard_mw"]) for name in STATES])
    lines += table(["Class"] + list(STATES), rows)

    # Macros
    lines += heading("5. Macros", "=")
    if targets:
        lines += paragraph(
            "Every figure of this section is an estimate. The macros are abstract views with a typical "
            "Liberty model only, in which every edge at a clock pin costs the same fixed energy, with or "
            "without an access. The clock power of a port therefore follows its clock edges a cycle, "
            "which a clock gate enabled by the port's own enable brings down to two edges for each "
            "enabled cycle. The power of each macro is given in the following table in mW.")
    else:
        lines += paragraph(
            "Every figure of this section is an estimate. The macros are abstract views with a typical Liberty "
            "model only, whose clock pins cost a fixed energy on every edge whatever the enable. The power "
            "of each macro is given in the following table in mW.")
    rows = []
    for macro in macros:
        rows.append([macro, reference[macro][0]] + [mw(sum(instances[name][macro][2:]) * 1e3) for name in STATES])
    rows.append(["All", ""] + [mw(workloads[name]["macro_mw"]) for name in STATES])
    lines += table(["Instance", "Master", *STATES], rows, [False, False, True, True, True])
    if targets:
        lines += paragraph(
            "The clock pins of each macro are given in the following table, as clock edges a cycle (2.00 "
            "is a clock that runs in every cycle) and the share of cycles with the enable of the port "
            "asserted.")
    else:
        lines += paragraph(
            "The clock pins of each macro are given in the following table, as clock edges a cycle (2.00 is "
            "the ungated clock) and the share of cycles with the enable of the port asserted.")
    rows = []
    for macro in macros:
        for clock in energies[reference[macro][0]]:
            shares = [access[name, macro, clock] for name in STATES]
            rows.append([macro, f"{clock}, {CLOCK_ENABLES[clock]}"] +
                        [f"{share['edges']:.2f} / {percent(share['enable'])}" for share in shares])
    lines += table(["Instance", "Pins", *STATES], rows, [False, False, True, True, True])

    # Sign-off figure
    lines += heading("6. Sign-off macro figure", "=")
    config = read_config(ROOT / summary.get("config", "signoff/pimc_v2.toml"))
    fixed = config.get("power", {}).get("macro_mw", {})
    masters = collections.Counter(reference[macro][0] for macro in macros)
    fixed_sum = sum(fixed.get(master, 0.0) * count for master, count in masters.items())
    if fixed:
        listed = series([f"{fixed[master]:.1f} mW for each {master}" for master in sorted(fixed)])
        settings = (f"The sign-off adds a fixed figure to every macro instance, which the specification's power "
                    f"settings give as {listed}. For the {count(len(macros))} macros that is "
                    f"{fixed_sum:.1f} mW, which is not Liberty power and is not counted here.")
    else:
        settings = "The sign-off configuration adds no fixed power to the macros."
    figures = signoff_figures(signoff, summary["sha256"]) if signoff else None
    if figures:
        liberty = figures["macro_power_mw"] - fixed_sum
        lines += paragraph(
            f"The sign-off of the same database ({figures['database']}) gives {figures['macro_power_mw']:.1f} mW "
            f"of macro power at full load and {figures['power_mw']:.1f} mW in all, against "
            f"{full['macro_mw']:.1f} mW of macro power here. Both use the typical Liberty of the macros at TT and "
            f"annotate the macro pins from a simulation of the final netlist. {settings}")
        lines += paragraph(
            f"The remaining {liberty:.1f} mW of the sign-off is Liberty power averaged over the whole full_load "
            f"test of {figures['workload_ns'] / 1000:.1f} us, its reset and register set-up included, while "
            f"this report averages the window of {full['cycles']:,} cycles between two activations. The two "
            f"spans give the macro "
            f"clocks different shares of running cycles, and the Liberty figures differ by "
            f"{liberty - full['macro_mw']:+.2f} mW.")
    else:
        reason = ("No sign-off report was given" if not signoff
                  else f"The sign-off report {shown(signoff)} judged another database")
        lines += paragraph(f"{reason}, so no sign-off figure is compared here. {settings}")

    # Idle macros
    lines += heading("7. Macro power in idle", "=")
    running = [(macro, clock) for macro in macros for clock in energies[reference[macro][0]]
               if access["idle", macro, clock]["edges"] > 1.9 and access["idle", macro, clock]["enable"] < 0.01]
    idle_clock = sum(access["idle", macro, clock]["power"] for macro in macros
                     for clock in energies[reference[macro][0]])
    leakage = sum(instances["idle"][macro][4] for macro in macros) * 1e3
    lines += paragraph(
        f"In idle the macros draw {idle['macro_mw']:.2f} mW against {full['macro_mw']:.2f} mW at full load. "
        f"Of the idle figure, {idle_clock * 1e3:.2f} mW is Liberty clock power and {leakage:.2f} mW leakage.")
    if running:
        names = sorted({macro for macro, _ in running})
        lines += paragraph(
            f"The clocks of {count(len(names))} macros run at every edge through the idle window while their "
            f"enables are never asserted ({series(names)}). No access is made, but each edge costs the "
            f"Liberty clock energy.")
        flag = idle_flags.get("capture_active")
        if flag and flag[1] > 0.99 and all(macro.startswith("u_capture.") for macro in names):
            lines += paragraph(
                f"These are the capture buffers, which are clocked by the capture unit clock. Its gate is "
                f"enabled by capture_active, which is asserted for {percent(flag[1])} of the idle window. "
                f"With CANCEL_EN and ADAPT_EN set, the capture unit prepares a block start in slot cycle 2 of "
                f"every slot and keeps its slot flag until the next slot, because the start is decided only "
                f"when the terms are known. The muted carriers give zero terms, so no block starts and no "
                f"buffer is written, but the unit clock does not stop.")
    else:
        lines += paragraph("No macro clock runs in idle without its enable.")

    lines += heading("7.1 Power recovery: macro clocks without an access", "-")
    lines += paragraph(
        "A macro clock that runs in cycles without an access can be stopped by a clock gate per macro "
        "enabled by the macro's own enable, or, for the capture buffers, by releasing the capture unit "
        "clock while no block can start. The saving is estimated as the Liberty clock energy times the "
        "traced clock edges less two edges for every cycle with the enable asserted. It is given in the "
        "following table in mW. The "
        "real saving depends on how much the real SRAM draws on an edge with its enable low, which this "
        "model does not state.")
    rows = []
    for macro in macros:
        for clock, energy in energies[reference[macro][0]].items():
            rows.append([macro, clock, f"{energy * 1e12:.3f}"] +
                        [mw(access[name, macro, clock]["saving"] * 1e3) for name in STATES])
    totals = [sum(access[name, macro, clock]["saving"] for macro in macros
                  for clock in energies[reference[macro][0]]) * 1e3 for name in STATES]
    rows.append(["All", "", ""] + [mw(value) for value in totals])
    lines += table(["Instance", "Pin", "pJ an edge", *STATES], rows, [False, False, True, True, True, True])
    lines += paragraph(
        f"The capture unit's own standard-cell power in idle is {sum(splits['idle']['Capture unit'].values()):.3f} "
        f"mW, and the clock tree draws {sum(splits['idle'][CLOCK_TREE].values()):.3f} mW. Part of both would "
        f"also stop with the unit clock, which the table does not count. No change was simulated.")

    # Method
    lines += heading("8. Method and limits", "=")
    lines += paragraph(
        "scripts/power_workloads.py runs the bench in each workload on the final netlist in Verilator, "
        "converts the trace into a toggle rate and a duty for every net and annotates every cell output in "
        "OpenROAD, which computes the power with the extracted parasitics at TT. "
        "scripts/power_report.py then splits the instance power by unit and writes this report.")
    lines += paragraph(
        "The simulation has no delays, so glitch power is not counted. The enable share of a macro port is "
        "the duty of its enable pin, which equals the share of asserted cycles only for an enable that "
        "changes at most once a cycle, and the recovery estimate assumes that an enable is asserted only "
        "in cycles in which the macro clock runs. The unit of a cell with a generated name follows from its loads "
        "and was not compared with the RTL hierarchy. The macro figures and the recovery estimate rest on "
        "the abstract, typical-only macro models.")
    return lines


def target_text(targets):
    """Targets of release 1.2 on the whole block and the macros."""
    lines = paragraph(
        "Release 1.2 also sets targets on the whole block, standard cells and macros together, whose power "
        "is the last column of the table above. The targets are given in the following table. Every "
        "figure in it includes macro power and is an estimate.")
    rows = []
    if "block_idle" in targets:
        values = targets["block_idle"]
        rows.append(["Whole block, idle / full_load", percent(values["ratio"]), limit(values["limit"]),
                     values["verdict"]])
    rows.append(["Whole block, partial_load / full_load", percent(targets["block_partial"]["ratio"]), "none",
                 "recorded"])
    if "macro_idle" in targets:
        values = targets["macro_idle"]
        rows.append(["Macros, idle", f"{mw(values['mw'])} mW", f"{mw(values['limit_mw'])} mW",
                     values["verdict"]])
    if "macro_full" in targets:
        values = targets["macro_full"]
        rows.append(["Macros, full_load, against the previous release", f"{mw(values['mw'])} mW",
                     f"below {mw(values['below_mw'])} mW", values["verdict"]])
    lines += table(["Target", "Measured, estimate", "Limit", "Result"], rows, [False, True, True, False])
    if "macro_full" in targets:
        lines += paragraph(
            "The full-load macro figure is rounded to the precision of the reference (1 uW) before it is "
            "compared, so that an unchanged layout does not pass.")
    return lines

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Power report from the analysis folder of power_workloads.py")
    parser.add_argument("--build", required=True, help="analysis folder of scripts/power_workloads.py --report")
    parser.add_argument("--report", required=True, metavar="FOLDER", help="folder of the report")
    parser.add_argument("--signoff", metavar="REPORT_JSON", help="sign-off report of the same database")
    arguments = parser.parse_args()
    signoff = ROOT / arguments.signoff if arguments.signoff else None
    try:
        path = write_report((ROOT / arguments.build).resolve(), (ROOT / arguments.report).resolve(), signoff)
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"report {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
