import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("rows", nargs="+")
parser.add_argument("--limits", required=True)
parser.add_argument("--sdc", nargs=2, metavar=("FUNC", "SHIFT"), required=True)
parser.add_argument("--latency", required=True)
parser.add_argument("--scan-lengths", required=True)
parser.add_argument("--scan-trace", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--command", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--title", default="Cardamom-ERT board timing")
options = parser.parse_args()


def fail(message):
    print(f"BOARD TIMING FAIL: {message}")
    sys.exit(1)


if not options.run.strip():
    fail("no run is named (BOARD_TIMING_RUN)")

# ROWS

sources = {}
rows = []
for name in options.rows:
    for line in Path(name).read_text().splitlines():
        kind, *fields = line.split()
        values = dict(field.split("=", 1) for field in fields)
        if kind == "source":
            sources[values["mode"], values["corner"]] = values
        elif kind == "row":
            for key in ("figure", "budget", "margin", "delay", "delay_met", "period"):
                if key in values:
                    values[key] = float(values[key])
            rows.append(values)
        else:
            fail(f"unparsed line in {name}: {line}")

corners = sorted({corner for _, corner in sources}, key=lambda corner: ("slow", "typ", "fast").index(corner.split("_")[0]))
for mode in ("func", "shift"):
    for corner in corners:
        if (mode, corner) not in sources:
            fail(f"no rows for {mode} at {corner}")
if not {"slow", "fast"} <= {corner.split("_")[0] for corner in corners}:
    fail("the tables need both the slow and the fast corner")
kinds = {source["kind"] for source in sources.values()}
if len(kinds) != 1:
    fail("rows mix extracted and estimated parasitics")
estimate = kinds == {"estimate"}


def corner_label(corner):
    family, volts, temperature = re.fullmatch(r"([a-z]+)_(\d+p\d+)V_(m?\d+)C", corner).groups()
    return f"{family} {volts.replace('p', '.')} V {temperature.replace('m', '-')} C"


def select(**wanted):
    return [row for row in rows if all(row.get(key) == value for key, value in wanted.items())]


def in_group(port, name):
    return port == name or port.startswith(name + "[")


# BUDGETS FROM THE LIMITS
# For every key the first port entry that matches binds, as in sign-off

limits = tomllib.loads(Path(options.limits).read_text())


def spec_delays(row):
    port = row["port"]
    key = ("input" if row["item"] in ("setup", "hold") else "output") + "_"
    for suffix, scale in (("ns", 1.0), ("pct", row["period"] / 100.0)):
        for entry in limits.get("timing", {}).get("port", []):
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            if key + suffix in entry and any(fnmatch.fnmatchcase(port, name) for name in names):
                low, high = entry[key + suffix]
                return low * scale, high * scale
    fail(f"no {key}ns or {key}pct limit for {port}")


# The rows carry the window that the SDC's own delays leave. Each is moved to the specification's
# delay, so that a constraint tighter than the limit still gives the margin against the limit.
mismatches = []
for row in rows:
    if "figure" not in row or row["item"] not in ("setup", "hold", "valid_max", "valid_min"):
        continue
    low, high = spec_delays(row)
    spec = high if row["item"] in ("setup", "valid_max") else low
    if abs(row["delay"] - spec) > 0.0005:
        mismatches.append(f"{row['port']} {row['item']} at {row['corner']}: SDC {row['delay']:.3f} ns, limit {spec:.3f} ns")
    if row["item"] in ("setup", "valid_max"):
        row["budget"] += row["delay"] - spec
        row["margin"] = row["budget"] - row["figure"]
        row["delay_margin"] = row["delay_met"] - spec
    elif row["item"] == "hold":
        row["budget"] += spec - row["delay"]
        row["margin"] = row["budget"] - row["figure"]
        row["delay_margin"] = spec - row["delay_met"]
    else:
        row["budget"] = -spec
        row["margin"] = row["figure"] - row["budget"]
        row["delay_margin"] = spec - row["delay_met"]
    row["spec_delay"] = spec

# CONSTRAINT TEXT
# The reason for an exception is the comment that the SDC gives in the paragraph that names the port


def paragraphs(path):
    return [block.splitlines() for block in re.split(r"\n\s*\n", Path(path).read_text())]


def exceptions(path, port):
    found = []
    for lines in paragraphs(path):
        commands = [line.strip() for line in lines if not line.lstrip().startswith("#")]
        names = " ".join(braced or bare for braced, bare in re.findall(r"get_ports (?:\{([^}]*)\}|([^\s\]]+))", " ".join(commands))).split()
        # Brackets in an SDC pattern are literal, and only * and ? match
        if not any(fnmatch.fnmatchcase(port, name.replace("[", "[[]")) for name in names):
            continue
        comment = " ".join(line.lstrip("# ").strip() for line in lines if line.lstrip().startswith("#"))
        timing = [command for command in commands if re.match(r"set_(max_delay|min_delay|false_path|case_analysis|multicycle_path)", command)]
        found.append((comment, timing))
    return found


sdc = dict(zip(("func", "shift"), options.sdc))


def reason(mode, port):
    found = [item for item in exceptions(sdc[mode], port) if item[1]]
    if not found:
        fail(f"{sdc[mode]} gives {port} no exception")
    return found


def case_value(mode, port):
    for lines in paragraphs(sdc[mode]):
        for line in lines:
            match = re.match(rf"\s*set_case_analysis (\d) \[get_ports {re.escape(port)}\]", line)
            if match:
                return match.group(1)
    fail(f"{sdc[mode]} holds {port} at no value")


def board_load():
    match = re.search(r"set_load ([0-9.]+) \[all_outputs\]", Path(sdc["func"]).read_text())
    if not match:
        fail(f"{sdc['func']} sets no board load")
    return float(match.group(1))


# LATENCY
# check-latency's own report, taken as it printed it

latency_text = Path(options.latency).read_text() if Path(options.latency).exists() else ""
latency = {}
patterns = {
    "parasitics": r"pad-to-pad latency at the slow corner with OCV, parasitics (.+)",
    "rtl": r"RTL, sustained run\s+([0-9.]+) cycles\s+([0-9.]+) ns",
    "link": r"west_clk pad and link tree\s+\+\s+([0-9.-]+) ns",
    "sync": r"core tree to the synchronizer\s+-\s+([0-9.-]+) ns",
    "east": r"core tree, divider, east_clk pad\s+\+\s+([0-9.-]+) ns",
    "total": r"pad to pad\s+([0-9.]+) cycles\s+([0-9.]+) ns",
    "verdict": r"^(LATENCY (PASS|FAIL): [0-9.]+ core cycles .*)$",
}
for key, pattern in patterns.items():
    match = re.search(pattern, latency_text, re.MULTILINE)
    if not match:
        fail(f"no '{key}' line in the check-latency report {options.latency}")
    latency[key] = match.groups()

# SCAN CHAINS
# Lengths and lockup latches from the scan check's netlist trace, where it has run

chains = {}
if Path(options.scan_lengths).exists() and Path(options.scan_trace).exists():
    for chain, length in re.findall(r"\+chain_(\d+)=(\d+)", Path(options.scan_lengths).read_text()):
        chains[int(chain)] = [int(length), None]
    for chain, length, latches in re.findall(r"^chain (\d+): (\d+) registers, (\d+) lockup latches",
                                             Path(options.scan_trace).read_text(), re.MULTILINE):
        if int(chain) not in chains or chains[int(chain)][0] != int(length):
            fail(f"{options.scan_trace} and {options.scan_lengths} disagree on chain {chain}")
        chains[int(chain)][1] = int(latches)
    if sorted(chains) != [0, 1, 2, 3] or any(latches is None for _, latches in chains.values()):
        fail(f"{options.scan_lengths} or {options.scan_trace} does not give all four chains")

# DOCUMENT


def table(header, body):
    widths = [max(len(str(line[column])) for line in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return text + [rule, ""]


def ns(value):
    return f"{value:.2f}"


def worst(selected):
    return min(selected, key=lambda row: row["margin"])


def group_label(ports):
    if len(ports) == 1:
        return f"``{ports[0]}``"
    bits = sorted(int(re.search(r"\[(\d+)\]", port).group(1)) for port in ports)
    return f"``{ports[0].split('[')[0]}[{bits[-1]}:{bits[0]}]``"


signal_groups = {
    "west": ["west_data", "west_valid", "west_last"],
    "east": ["east_data", "east_valid", "east_last"],
}

document = [options.title, "=" * len(options.title), ""]
if estimate:
    method = {"global_routing": "global route", "placement": "placement"}[next(iter(sources.values()))["parasitics"]]
    document += [".. warning::", "",
                 f"   Estimate from {method}, not the released run. No figure here may be quoted as the chip's.", ""]
source_kind = "extracted parasitics" if not estimate else "estimated parasitics"
document += [
    f"These tables give the chip's timing at its pads, for the board designer and for the neighbours on the west, east and "
    f"SPI buses. They come from flat timing of run {options.run} (commit {options.commit}) with {source_kind}, "
    f"in one session for each corner and mode, with the sign-off constraints, propagated clocks and 5% OCV. "
    f"The corners are {' and '.join(corner_label(corner) for corner in corners)}.",
    "",
    f"This file is generated by ``{options.command}`` from flow/board_timing.tcl and flow/board_timing_doc.py, "
    "and is not edited by hand.",
    "",
    "Every bus figure is referred to its clock at that clock's own pad, and the budget is the specification's. "
    "Clock uncertainty, OCV and clock reconvergence pessimism are counted in the figure.",
    "",
]
if mismatches:
    document += ["The constraints do not state these budgets exactly, so the margin is taken against the specification "
                 "and differs from the timer's slack:", ""]
    document += [f"- {item}" for item in mismatches] + [""]
else:
    document[-2] += " The constraints state every budget exactly, so each margin is the timer's slack."

def bus_table(group, items, figure_heading):
    body = []
    for name in signal_groups[group]:
        for item, label in items:
            for corner in corners:
                selected = [row for row in select(mode="func", group=group, item=item, corner=corner)
                            if in_group(row["port"], name)]
                if not selected:
                    fail(f"no {group} {item} rows for {name} at {corner}")
                row = worst(selected)
                ports = sorted({selected_row["port"] for selected_row in selected})
                body.append([group_label(ports), label, corner.split("_")[0], ns(row["figure"]), ns(row["budget"]),
                             ns(row["margin"]), f"``{row['port']}``"])
    return table(["Signal", "Check", "Corner", figure_heading, "Budget (ns)", "Margin (ns)", "Worst pad"], body)


# WEST BUS

document += ["West bus", "--------", "",
             "The link-layer device launches on the rising edge of ``west_clk`` and the chip captures on the next one, "
             "10 ns later. The budget is 4.5 ns max and 1.0 ns min input delay, which leaves the chip 5.5 ns of setup "
             "and 1.0 ns of hold at the pads. A negative hold figure means that data may change before the edge.", ""]
document += bus_table("west", (("setup", "setup before edge"), ("hold", "hold after edge")), "Required (ns)")

# EAST BUS

document += ["East bus", "--------", "",
             f"The chip launches a quarter of the ``east_clk`` period after its rising edge, and the connection manager "
             f"captures on the next rising edge. The figures are the earliest and latest data edge at the pads after the "
             f"``east_clk`` edge at its pad, with {board_load():g} pF on every output. The budget, 7.5 ns max and -1.5 ns min "
             f"output delay in the 17.02 ns period, is a window from 1.5 ns to 9.52 ns.", ""]
document += bus_table("east", (("valid_min", "earliest edge"), ("valid_max", "latest edge")), "Figure (ns)")

# SPI

spi_period = select(mode="func", port="spi_miso", item="valid_max")[0]["period"]
document += ["SPI", "---", "",
             f"The host changes ``spi_mosi`` and ``spi_csn`` on the falling edge of ``spi_sck`` and samples ``spi_miso`` on "
             f"the rising edge (mode 0), with a {spi_period:g} ns period. The budget is an input delay of 40% and an output "
             f"delay of 35% of the period from the host's edge. The figures give the largest delay that the chip meets, "
             f"and for the inputs also the setup and hold that they need at the pads against the ``spi_sck`` edge that "
             f"the check captures on. ``spi_csn`` clears the SPI registers asynchronously, so its checks are recovery and removal.", ""]
body = []
for port in ("spi_mosi", "spi_csn", "spi_miso"):
    for item in (("setup", "hold") if port != "spi_miso" else ("valid_max", "valid_min")):
        for corner in corners:
            row = select(mode="func", port=port, item=item, corner=corner)[0]
            maximum = item in ("setup", "valid_max")
            direction = "input" if port != "spi_miso" else "output"
            label = f"{direction} delay, {'max' if maximum else 'min'} ({row['check']}, {row['edge']} edge)"
            required = ns(row["figure"]) if port != "spi_miso" else ""
            share = 100.0 * row["delay_met"] / row["period"]
            spec_share = 100.0 * row["spec_delay"] / row["period"]
            body.append([f"``{port}``", label, corner.split("_")[0], required, f"{ns(row['delay_met'])} ({share:.1f}%)",
                         f"{ns(row['spec_delay'])} ({spec_share:.0f}%)", ns(row["delay_margin"])])
document += table(["Signal", "Check", "Corner", "Required at pad (ns)", "Delay met (ns)", "Budget (ns)", "Margin (ns)"], body)

# IRQ, RESET AND MODE PINS

document += ["Interrupt, reset and mode pins", "------------------------------", "",
             "The specification gives these pins no budget. The constraints bound their paths without clock latency, "
             "so the ``irq`` figure runs from the clock pin of its register to the pad, and the ``rst_n`` figure from the "
             "pad to the reset synchronizers with their recovery time. A hold that the constraints remove is listed as not timed.", ""]
body = []
for port in ("irq", "rst_n"):
    for corner in corners:
        for item in ("bound", "hold"):
            row = select(mode="func", port=port, item=item, corner=corner)[0]
            if "untimed" in row:
                body.append([f"``{port}``", "hold", corner.split("_")[0], "not timed", "", ""])
            else:
                body.append([f"``{port}``", "max delay", corner.split("_")[0], ns(row["figure"]), ns(row["budget"]), ns(row["margin"])])
document += table(["Pin", "Check", "Corner", "Figure (ns)", "Bound (ns)", "Margin (ns)"], body)
for port in ("irq", "rst_n"):
    for comment, commands in reason("func", port):
        document += [f"- ``{port}``: " + ", ".join(f"``{command}``" for command in commands) + f". The constraints give the reason: \"{comment}\"", ""]
for port in ("test_mode", "scan_en"):
    for mode in ("func", "shift"):
        for row in select(mode=mode, port=port, item="constant"):
            if row["untimed"] != "case_analysis":
                fail(f"{port} is not held constant in {mode}")
        comment = " ".join(comment for comment, commands in reason(mode, port) if any("set_case_analysis" in command for command in commands))
        document += [f"- ``{port}`` in {mode} mode is held at {case_value(mode, port)} by case analysis, so no path from it is timed. "
                     f"The constraints give the reason: \"{comment}\"", ""]

# SCAN SHIFT

shift_reason = " ".join(comment for comment, _ in reason("shift", "west_data[0]"))
document += ["Scan shift", "----------", "",
             "In shift mode every register runs on the ``core_clk`` pad at 25 MHz (40 ns), and four chains run from "
             "``west_data[3:0]`` to ``east_data[3:0]``. The scan-in figure is the setup that the chip needs at the pad "
             "before the ``core_clk`` edge at its pad, the scan-out figure the delay from that edge to the data at the pad. "
             "Both are the worst path of the pad, which may end at or start from a register other than the chain's own. "
             f"The shift constraints bound these paths and time no hold at the pads. They give the reason: \"{shift_reason}\"", ""]
body = []
for chain in range(4):
    for corner in corners:
        scan_in = select(mode="shift", port=f"west_data[{chain}]", item="bound", corner=corner)[0]
        scan_out = select(mode="shift", port=f"east_data[{chain}]", item="bound", corner=corner)[0]
        length, latches = chains.get(chain, ("not run", "not run"))
        body.append([str(chain), corner.split("_")[0], ns(scan_in["figure"]), ns(scan_in["margin"]),
                     ns(scan_out["figure"]), ns(scan_out["margin"]), str(length), str(latches)])
document += table(["Chain", "Corner", "Scan-in setup (ns)", "Margin", "Scan-out delay (ns)", "Margin", "Registers", "Lockup latches"], body)
document += [f"The bound is {ns(scan_in['budget'])} ns on both sides."]
if chains:
    document += ["The chain lengths and lockup latches are those that the scan check (``make check-scan``) found in its last netlist trace."]
else:
    document += ["The scan check (``make check-scan``) has not run in this build, so the chain lengths and lockup latches are not given."]
document += [""]

# PAD-TO-PAD LATENCY

rtl_cycles, rtl_ns = latency["rtl"]
total_cycles, total_ns = latency["total"]
document += ["Pad-to-pad latency", "------------------", "",
             "Latency counts from the ``west_clk`` edge that launches the last beat of an OPEN at the west pads to the "
             "``east_clk`` edge that captures its decision at the east pads. The sustained testbench run gives the worst "
             "figure in core cycles, and ``make check-latency`` adds the pad and clock tree delays of both ends at the slow "
             f"corner, with parasitics {latency['parasitics'][0]}.", ""]
document += table(["Part", "ns", "Core cycles"], [
    ["RTL, sustained run", rtl_ns, rtl_cycles],
    ["``west_clk`` pad and link tree", f"+{latency['link'][0]}", ""],
    ["core tree to the pointer synchronizer", f"-{latency['sync'][0]}", ""],
    ["core tree, divider and ``east_clk`` pad", f"+{latency['east'][0]}", ""],
    ["pad to pad", total_ns, total_cycles],
    ["limit", "", "13"],
])
document += [f"The check reports: ``{latency['verdict'][0]}``", ""]

Path(options.out).write_text("\n".join(document).rstrip() + "\n")
print(f"BOARD TIMING: {options.out} from {len(rows)} rows, {'estimate' if estimate else 'extracted'}, run {options.run}")
