#!/usr/bin/env python3
"""Clock and Gray bus tables by partition instance at SS and FF, from the own checks' logs."""

import argparse
import os
import re
import sys
import textwrap

# The logs do not name the build that they read, so its runs and commits are named here.
TOP_RUN = "T15"
LANE_RUN = "L11"
BUILD_COMMIT = "0170bd0"
RELEASE = "1.0"
RELEASE_COMMIT = "b43f8ed"

CORNERS = (("slow", "SS"), ("fast", "FF"))
LANES = range(8)
INSTANCES = [f"u_lane{lane}" for lane in LANES]
SRAM_PINS = [f"u_deskew_sram{lane}.u_macro/{pin}" for lane in LANES for pin in ("rclk", "wclk")]
SRAM_PINS += [f"u_histogram_sram{lane}.u_macro/clk" for lane in LANES]
BUSES = ("write", "read")
BITS = [str(bit) for bit in range(4)]

# Figures are printed to 0.1 ps, so a difference of two of them may be off by one step.
TOLERANCE = 0.11

NUMBER = r"-?\d+\.\d"
FIELD = rf"(?:{NUMBER}|-)"
PARASITICS = re.compile(r"^parasitics: \d+ drivers without loads and without parasitics$")
PERIOD_WARNING = re.compile(r"^Warning 1010: No common period was found between clocks "
                            r"\w+ and \w+\.$")
CLOCK_HEADER = re.compile(r"^clock\s+instance\s+sinks\s+min_ps\s+max_ps\s+skew_ps$")
CLOCK_ROW = re.compile(rf"^(\w+)\s+(\w+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")
ARRIVAL_HEADER = re.compile(r"^core_clk arrival\s+sinks\s+pin_ps\s+min_ps\s+median_ps\s+max_ps"
                            r"\s+own_min_ps\s+own_max_ps\s+skew_ps$")
ARRIVAL_ROW = re.compile(r"^(edasich_cdr registers|\S+)\s+(\d+)" + rf"\s+({FIELD})" * 7 + "$")
LIMIT = re.compile(rf"^(PASS|FAIL)  (\w+)\s+(\w+)\s+insertion ({NUMBER}) ps \(at most \d+\), "
                   rf"skew ({NUMBER}) ps \(at most \d+\), (\d+) sinks$")
CLOCK_END = re.compile(r"^clock tree (\w+) (\w+): (all passed|\d+ failed)$")
GRAY_HEADER = re.compile(r"^instance\s+bus\s+bit\s+clocks\s+launch\s+delay_ps\s+arrival_ps$")
GRAY_BIT = re.compile(rf"^(\w+)\s+(write|read)\s+(\d+)\s+\w+>\w+\s+\S+\s+({NUMBER})\s+({NUMBER})$")
GRAY_VERDICT = re.compile(rf"^(PASS|FAIL)  (\w+)\s+(write|read)\s+delay ({NUMBER}) ps "
                          rf"\(at most \d+\), spread ({NUMBER}) ps \(at most \d+\)$")
GRAY_END = re.compile(r"^Gray bus (\w+) (\w+): (all passed|\d+ failed)$")

failures = []


def fail(message):
    failures.append(message)


class Figure:
    def __init__(self, text):
        self.text = text
        self.value = float(text)

    def __eq__(self, other):
        if not isinstance(other, Figure):
            return NotImplemented
        return abs(self.value - other.value) < TOLERANCE


def difference(last, first):
    return Figure(f"{last.value - first.value:.1f}")


class Insertions:
    """Sinks, minimum, maximum and skew of one group of sinks."""

    def __init__(self, sinks, first, last, skew):
        self.sinks, self.first, self.last, self.skew = sinks, first, last, skew

    def agrees(self, other):
        return (self.sinks, self.first, self.last, self.skew) == \
            (other.sinks, other.first, other.last, other.skew)


# Log reading
def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
        return []
    with open(path, encoding="utf-8") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines:
        fail(f"{path}: empty")
    return lines


def store(table, key, value, path, line):
    if key in table:
        fail(f"{path}: a second line for {' '.join(key)}: {line}")
    table[key] = value


def check_end(path, match, level, corner, what):
    if not match:
        fail(f"{path}: no closing '{what}' line, the log is cut short")
    elif match.group(1, 2) != (level, corner):
        fail(f"{path}: the log is of {match.group(1)} {match.group(2)}, not {level} {corner}")
    elif match.group(3) != "all passed":
        fail(f"{path}: the check reported {match.group(3)}")


class ClockLog:
    def __init__(self, reports, level, corner):
        self.path = os.path.join(reports, f"clock_tree_{level}_{corner}.log")
        self.insertions, self.arrivals, self.limits, self.lines = {}, {}, {}, {}
        end = None
        lines = read_lines(self.path)
        for line in lines:
            if not line.strip() or any(pattern.match(line) for pattern in
                                       (PARASITICS, CLOCK_HEADER, ARRIVAL_HEADER)):
                continue
            if match := CLOCK_ROW.match(line):
                clock, group, sinks, *times = match.groups()
                store(self.insertions, (clock, group), Insertions(int(sinks), *map(Figure, times)),
                      self.path, line)
            elif match := ARRIVAL_ROW.match(line):
                label, sinks, *columns = match.groups()
                columns = [None if column == "-" else Figure(column) for column in columns]
                store(self.arrivals, (label,), (int(sinks), *columns), self.path, line)
            elif match := LIMIT.match(line):
                verdict, clock, where, insertion, skew, sinks = match.groups()
                if verdict != "PASS":
                    fail(f"{self.path}: the check failed: {line}")
                store(self.limits, (clock, where), (int(sinks), Figure(insertion), Figure(skew)),
                      self.path, line)
                self.lines[(clock, where)] = line
            elif match := CLOCK_END.match(line):
                end = match
                self.lines["end"] = line
            else:
                fail(f"{self.path}: unparsed line: {line}")
        if lines:
            check_end(self.path, end, level, corner, "clock tree")

    def row(self, clock, group):
        if (clock, group) not in self.insertions:
            fail(f"{self.path}: no {clock} row for {group}")
            return None
        insertions = self.insertions[(clock, group)]
        if not difference(insertions.last, insertions.first) == insertions.skew:
            fail(f"{self.path}: {clock} {group}: skew {insertions.skew.text} is not max less min")
        return insertions

    def arrival(self, label):
        """The arrival section's row, and the partition pin's arrival where it has one."""
        if (label,) not in self.arrivals:
            fail(f"{self.path}: no core_clk arrival row for {label}")
            return None, None
        sinks, pin, first, _median, last, _own_first, _own_last, skew = self.arrivals[(label,)]
        if any(column is None for column in (first, last, skew)):
            fail(f"{self.path}: core_clk arrival {label}: no insertion figures")
            return None, None
        return Insertions(sinks, first, last, skew), pin

    def limit(self, clock, where, insertions, count_sinks=True):
        if (clock, where) not in self.limits:
            fail(f"{self.path}: no limit line for {clock} {where}")
            return
        sinks, insertion, skew = self.limits[(clock, where)]
        if insertions and not (insertion == insertions.last and skew == insertions.skew):
            fail(f"{self.path}: {clock} {where}: the limit line's insertion {insertion.text} and "
                 f"skew {skew.text} differ from the row's {insertions.last.text} and "
                 f"{insertions.skew.text}")
        if insertions and count_sinks and sinks != insertions.sinks:
            fail(f"{self.path}: {clock} {where}: the limit line counts {sinks} sinks, the row "
                 f"{insertions.sinks}")


# Clocks
def top_clocks(reports, corner):
    log = ClockLog(reports, "edasich_cdr", corner)
    figures = {"pins": {}, "lines": log.lines}

    # Partitions
    for lane, instance in zip(LANES, INSTANCES):
        insertions = log.row("core_clk", instance)
        arrival, pin = log.arrival(instance)
        if insertions and arrival and not insertions.agrees(arrival):
            fail(f"{log.path}: core_clk {instance}: the arrival row differs from the insertion row")
        if arrival and pin is None:
            fail(f"{log.path}: core_clk arrival {instance}: no pin arrival")
        log.limit("core_clk", instance, insertions)
        figures[("core_clk", instance)] = insertions
        figures["pins"][instance] = pin
        clock = f"lane{lane}_clk"
        insertions = log.row(clock, instance)
        log.limit(clock, instance, insertions)
        figures[(clock, instance)] = insertions

    # SRAM clock pins
    times = []
    for name in SRAM_PINS:
        if (name,) not in log.arrivals:
            fail(f"{log.path}: no core_clk arrival row for SRAM clock pin {name}")
            continue
        sinks, pin, *rest = log.arrivals[(name,)]
        if sinks != 1 or pin is None or any(column is not None for column in rest):
            fail(f"{log.path}: SRAM clock pin {name}: not one pin with its arrival")
            continue
        times.append(pin)
    figures[("core_clk", "srams")] = None
    if len(times) == len(SRAM_PINS):
        first = min(times, key=lambda figure: figure.value)
        last = max(times, key=lambda figure: figure.value)
        figures[("core_clk", "srams")] = Insertions(len(times), first, last,
                                                    difference(last, first))
    known = set(INSTANCES) | set(SRAM_PINS) | {"edasich_cdr registers", "all"}
    for (label,) in log.arrivals:
        if label not in known:
            fail(f"{log.path}: core_clk arrival row for {label}, which the tables do not take")

    # Top registers and whole clocks
    # The limit line over all of core_clk takes the SRAMs' read clock pins twice, as registers
    # and as SRAM pins, so only its insertion and skew are compared.
    registers, _ = log.arrival("edasich_cdr registers")
    whole, _ = log.arrival("all")
    log.limit("core_clk", "all", whole, count_sinks=False)
    partitions = [figures[("core_clk", instance)] for instance in INSTANCES]
    if registers and whole and figures[("core_clk", "srams")] and all(partitions):
        counted = registers.sinks + len(SRAM_PINS) + sum(group.sinks for group in partitions)
        if counted != whole.sinks:
            fail(f"{log.path}: core_clk all: {whole.sinks} sinks, {counted} in the rows above")
    figures[("core_clk", "registers")] = registers
    figures[("core_clk", "all")] = whole
    figures[("hclk", "all")] = log.row("hclk", "edasich_cdr")
    figures["limit_sinks"] = log.limits.get(("core_clk", "all"), (None,))[0]
    return figures


def lane_clocks(reports, corner):
    log = ClockLog(reports, "cdr_lane", corner)
    if log.arrivals:
        fail(f"{log.path}: core_clk arrival rows in the lane's log")
    figures = {"lines": log.lines}
    for clock in ("core_clk", "lane_clk"):
        figures[(clock, "cdr_lane")] = log.row(clock, "cdr_lane")
        log.limit(clock, "all", figures[(clock, "cdr_lane")])
    return figures


# Gray buses
def gray_buses(reports, level, corner, instances):
    path = os.path.join(reports, f"gray_bus_{level}_{corner}.log")
    bits, verdicts, lines = {}, {}, {}
    end = None
    log_lines = read_lines(path)
    for line in log_lines:
        if not line.strip() or any(pattern.match(line) for pattern in
                                   (PARASITICS, PERIOD_WARNING, GRAY_HEADER)):
            continue
        if match := GRAY_BIT.match(line):
            instance, bus, bit, delay, arrival = match.groups()
            store(bits, (instance, bus, bit), (Figure(delay), Figure(arrival)), path, line)
        elif match := GRAY_VERDICT.match(line):
            verdict, instance, bus, delay, spread = match.groups()
            if verdict != "PASS":
                fail(f"{path}: the check failed: {line}")
            store(verdicts, (instance, bus), (Figure(delay), Figure(spread)), path, line)
            lines[(instance, bus)] = line
        elif match := GRAY_END.match(line):
            end = match
            lines["end"] = line
        else:
            fail(f"{path}: unparsed line: {line}")
    if log_lines:
        check_end(path, end, level, corner, "Gray bus")
    for key in list(verdicts) + list(bits):
        if key[0] not in instances:
            fail(f"{path}: a line for {key[0]}, which the tables do not take")

    # Each bus's delay is its worst bit and its spread that of the bits' arrivals.
    figures = {"lines": lines}
    for instance in instances:
        for bus in BUSES:
            figures[(instance, bus)] = None
            if (instance, bus) not in verdicts:
                fail(f"{path}: no {bus} bus line for {instance}")
                continue
            delay, spread = verdicts[(instance, bus)]
            found = [bits[(instance, bus, bit)] for bit in BITS if (instance, bus, bit) in bits]
            if len(found) != len(BITS):
                fail(f"{path}: {instance} {bus}: {len(found)} bit lines, {len(BITS)} expected")
                continue
            worst = max(found, key=lambda pair: pair[0].value)[0]
            arrivals = sorted((pair[1] for pair in found), key=lambda figure: figure.value)
            if not (worst == delay and difference(arrivals[-1], arrivals[0]) == spread):
                fail(f"{path}: {instance} {bus}: delay {delay.text} and spread {spread.text} do "
                     f"not follow from its bits")
                continue
            figures[(instance, bus)] = (delay, spread)
    return figures


# Tables
def table_text(title, group_size, header, rows):
    """A simple table whose last columns fall into one group per corner."""
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    lead = len(widths) - len(CORNERS) * group_size
    spans = [sum(widths[lead + index * group_size:lead + (index + 1) * group_size])
             + 2 * (group_size - 1) for index in range(len(CORNERS))]

    def line(cells, sizes):
        return ("   " + "  ".join(cell.ljust(size) for cell, size in zip(cells, sizes))).rstrip()

    # A row with a blank first cell would continue the row above, so the corner row starts with
    # an empty comment.
    group_sizes = widths[:lead] + spans
    rule = line(["=" * width for width in widths], widths)
    text = [f".. table:: {title}", "", rule,
            line([".."] + [""] * (lead - 1) + [label for _, label in CORNERS], group_sizes),
            line(["-" * size for size in group_sizes], group_sizes),
            line(header, widths), rule]
    return text + [line(row, widths) for row in rows] + [rule, ""]


def sinks_agree(name, figures):
    counts = {insertions.sinks for insertions in figures if insertions}
    if len(counts) > 1:
        fail(f"{name}: the sink count differs between the corners: {sorted(counts)}")


def clock_rows(top, lane):
    alone = f"``cdr_lane`` alone ({LANE_RUN})"
    plan = [("core_clk", f"``{instance}``", ("core_clk", instance), top) for instance in INSTANCES]
    plan += [("core_clk", "top registers", ("core_clk", "registers"), top),
             ("core_clk", "SRAM clock pins", ("core_clk", "srams"), top),
             ("core_clk", "all sinks", ("core_clk", "all"), top)]
    plan += [(f"lane{number}_clk", f"``{instance}``", (f"lane{number}_clk", instance), top)
             for number, instance in zip(LANES, INSTANCES)]
    plan += [("hclk", "all sinks", ("hclk", "all"), top),
             ("core_clk", alone, ("core_clk", "cdr_lane"), lane),
             ("lane_clk", alone, ("lane_clk", "cdr_lane"), lane)]
    rows = []
    for clock, where, key, source in plan:
        figures = [source[corner][key] for corner, _ in CORNERS]
        sinks_agree(f"{clock} at {where}", figures)
        if not all(figures):
            continue
        row = [f"``{clock}``", where, f"{figures[0].sinks:,}"]
        for insertions in figures:
            row += [insertions.first.text, insertions.last.text, insertions.skew.text]
        rows.append(row)
    return rows


def gray_rows(top, lane):
    plan = [(f"``{instance}``", top, instance) for instance in INSTANCES]
    plan.append((f"``cdr_lane`` alone ({LANE_RUN})", lane, "cdr_lane"))
    rows = []
    for label, source, instance in plan:
        figures = [source[corner][(instance, bus)] for corner, _ in CORNERS for bus in BUSES]
        if all(figures):
            rows.append([label] + [figure.text for pair in figures for figure in pair])
    return rows


def span(figures):
    values = sorted(figures, key=lambda figure: figure.value)
    if values[0].text == values[-1].text:
        return f"{values[0].text} ps"
    return f"{values[0].text} to {values[-1].text} ps"


def paragraph(text):
    """The text wrapped at 100 columns, never inside an inline literal."""
    parts = re.split(r"(``[^`]*``)", text)
    joined = "".join(part.replace(" ", "\0") if part.startswith("``") else part for part in parts)
    wrapped = textwrap.fill(joined, width=100, break_long_words=False, break_on_hyphens=False)
    return wrapped.replace("\0", " ").split("\n") + [""]


# Record
def record(top_clock, top_gray, clock_table, gray_table):
    slow, fast = (top_clock[corner] for corner, _ in CORNERS)
    core, own = "core_clk", "lane{}_clk"

    def each(corner, clock, part):
        return [getattr(top_clock[corner][(clock.format(lane), instance)], part)
                for lane, instance in zip(LANES, INSTANCES)]

    def bus(corner, name, part):
        return [top_gray[corner][(instance, name)][part] for instance in INSTANCES]

    def srams(corner):
        pins = top_clock[corner][("core_clk", "srams")]
        return f"{pins.first.text} to {pins.last.text} ps"

    text = [
        ".. Generated by checks/instance_tables.py from the own checks' logs in build/reports "
        "(make instance_tables).",
        "",
        "==========================================",
        "Clock insertion and Gray buses by instance",
        "==========================================",
        "",
    ]
    text += paragraph(
        "The top places the hardened ``cdr_lane`` eight times, as ``u_lane0`` to ``u_lane7``. "
        "This record gives the clock insertion and skew of each partition instance and the delay "
        "and spread of its two Gray pointer buses at the slow corner (SS 0.63 V 100 C) and the "
        f"fast corner (FF), on the layout of run {TOP_RUN}. One ``make -k -j2 signoff`` at commit "
        f"{BUILD_COMMIT}, on the cached build of runs L10 and T14, made it together with the "
        f"lane's run {LANE_RUN}. These are the figures "
        f"of release {RELEASE} (commit {RELEASE_COMMIT}), which differs from commit "
        f"{BUILD_COMMIT} only in ``tb/pending``, a file that no stage reads.")
    text += paragraph(
        "The figures come from the logs of the own clock tree and Gray bus checks, which "
        "``make signoff`` ran on the final layouts after the sign-off runs. They time the top "
        "flat, with each partition's netlist and SPEF in place, and the lane alone. Both corners "
        "read the one OpenRCX extraction. Every line of the four logs of each level passed its "
        "limit.")
    text += ["Clocks", "======", ""]
    text += paragraph(
        "Insertion runs from the clock's edge at its port to the late arrival at each sink, so "
        "the port's driving cell is counted, and skew is the spread of the late insertions. Each "
        f"partition row of ``core_clk`` holds the {slow[(core, INSTANCES[0])].sinks} registers "
        "behind that partition's ``core_clk`` pin. The SRAM row holds the "
        f"{len(SRAM_PINS)} clock pins of the {len(LANES) * 2} SRAMs (``rclk`` and ``wclk`` of "
        "each deskew SRAM, ``clk`` of each histogram SRAM), and its skew is the spread between "
        "them.")
    text += paragraph(
        f"``core_clk`` reaches the partitions' pins at {span(slow['pins'].values())} (SS) and "
        f"{span(fast['pins'].values())} (FF), and the last register behind them at "
        f"{span(each('slow', core, 'last'))} (SS) and {span(each('fast', core, 'last'))} (FF). "
        f"The skew inside a partition is {span(each('slow', core, 'skew'))} (SS), so the spread "
        f"between the partitions is the top tree's. The SRAM clock pins read {srams('slow')} "
        f"(SS) and {srams('fast')} (FF). Each ``laneN_clk`` reaches only its own partition, "
        f"with a worst insertion of {span(each('slow', own, 'last'))} (SS) and "
        f"{span(each('fast', own, 'last'))} (FF).")
    text += paragraph(
        f"The check's limit line for all of ``core_clk`` counts {slow['limit_sinks']:,} sinks "
        f"where the all row counts {slow[('core_clk', 'all')].sinks:,}, because it takes the "
        "SRAMs' read clock pins twice, as register clock pins and as SRAM pins. Insertion and "
        "skew are the same either way. From the logs:")
    text += [".. code-block:: text", ""]
    for corner, _ in CORNERS:
        lines = top_clock[corner]["lines"]
        text += ["   " + lines[("core_clk", "all")], "   " + lines["end"]]
    text.append("")
    text += table_text(f"Clock insertion and skew by instance, run {TOP_RUN} (ps)", 3,
                       ["clock", "at", "sinks", "min", "max", "skew", "min", "max", "skew"],
                       clock_table)

    text += ["Gray buses", "==========", ""]
    text += paragraph(
        "Each lane's elastic buffer hands its write pointer from ``laneN_clk`` to ``core_clk`` "
        "and its read pointer back, four Gray bits each. Delay runs from the launching "
        "register's clock pin to the first synchronizer stage, late, and a bus's delay is that "
        "of its worst bit. Spread is the spread of the four bits' arrivals at the first stage.")
    summary = (
        f"At SS the write pointer bus reads {span(bus('slow', 'write', 0))} of delay and "
        f"{span(bus('slow', 'write', 1))} of spread, the read pointer bus "
        f"{span(bus('slow', 'read', 0))} and {span(bus('slow', 'read', 1))}. At FF they read "
        f"{span(bus('fast', 'write', 0))} and {span(bus('fast', 'write', 1))}, and "
        f"{span(bus('fast', 'read', 0))} and {span(bus('fast', 'read', 1))}.")
    if all(row[1:] == gray_table[-1][1:] for row in gray_table):
        summary += (" Every instance reads the lane's own figures, since both buses lie inside "
                    "the partition, whose layout is the same in every instance.")
    else:
        summary += " The instances differ, as the table shows."
    text += paragraph(summary + " From the logs:")
    text += [".. code-block:: text", ""]
    for corner, _ in CORNERS:
        lines = top_gray[corner]["lines"]
        text += ["   " + lines[(INSTANCES[0], name)] for name in BUSES] + ["   " + lines["end"]]
    text.append("")
    text += table_text(f"Gray pointer buses by instance, run {TOP_RUN} (ps)", 4,
                       ["instance"] + ["write delay", "write spread", "read delay",
                                       "read spread"] * 2,
                       gray_table)

    text += ["Not covered", "===========", ""]
    text += paragraph(
        "The checks report the late insertion only, and only at SS and FF. Early insertion and "
        "the typical corner are left to sign-off's ``clocks`` and ``slack``. The SRAMs have "
        "typical views only, which both corners read, so the SRAM rows are estimates. The logs "
        "do not name the layout they read, so the run is named from the run table.")
    return "\n".join(text).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/reports")
    parser.add_argument("--output", default="runs/instance_tables.rst")
    arguments = parser.parse_args()

    top_clock, lane_clock, top_gray, lane_gray = {}, {}, {}, {}
    for corner, _ in CORNERS:
        top_clock[corner] = top_clocks(arguments.reports, corner)
        lane_clock[corner] = lane_clocks(arguments.reports, corner)
        top_gray[corner] = gray_buses(arguments.reports, "edasich_cdr", corner, INSTANCES)
        lane_gray[corner] = gray_buses(arguments.reports, "cdr_lane", corner, ["cdr_lane"])
    clock_table = clock_rows(top_clock, lane_clock)
    gray_table = gray_rows(top_gray, lane_gray)

    # The record is written from a complete set only, so a failed run leaves the last one standing.
    if failures:
        for message in failures:
            print(f"FAIL  {message}")
        print(f"instance tables: {len(failures)} failed, {arguments.output} not written")
        return 1
    text = record(top_clock, top_gray, clock_table, gray_table)
    partial = arguments.output + ".partial"
    with open(partial, "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(partial, arguments.output)
    print(f"instance tables: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
