#!/usr/bin/env python3
"""Write the clock report's trunk table into the marked section of the clock trunk document."""

import argparse
import csv
import os
import re
import sys
import textwrap

BEGIN = ".. begin generated clock table"
END = ".. end generated clock table"
HEADER = ["kind", "name", "corner", "flops", "srams", "earliest_ns", "latest_ns", "skew_ns", "check"]
CORNERS = ["ss", "tt", "ff"]
REGIONS = ["FE", "GA", "GB", "SL", "ungated"]
CHECKS = {"ok", "MISS", "-"}


class TableError(Exception):
    pass


def number(text, line_number, field):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"line {line_number}: {field} is not a number: {text!r}")


def count(text, line_number, field):
    if not re.fullmatch(r"\d+", text):
        raise TableError(f"line {line_number}: {field} is not a count: {text!r}")
    return int(text)


def read_table(path):
    if not os.path.isfile(path):
        raise TableError(f"no clock table at {path}")
    rows = {}
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines or lines[0] != HEADER:
        raise TableError(f"line 1: header must be {','.join(HEADER)}")
    for line_number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(HEADER):
            raise TableError(f"line {line_number}: {len(fields)} fields, not {len(HEADER)}")
        kind, name, corner, flops, srams, earliest, latest, skew, check = fields
        if kind not in {"region", "domain", "gate", "gates"}:
            raise TableError(f"line {line_number}: unknown kind {kind!r}")
        if corner not in CORNERS:
            raise TableError(f"line {line_number}: unknown corner {corner!r}")
        if check not in CHECKS:
            raise TableError(f"line {line_number}: check must be ok, MISS or -, not {check!r}")
        row = {
            "flops": count(flops, line_number, "flops"),
            "srams": count(srams, line_number, "srams"),
            "earliest": number(earliest, line_number, "earliest_ns"),
            "latest": number(latest, line_number, "latest_ns"),
            "check": check,
        }
        if kind == "gate":
            if skew != "-":
                raise TableError(f"line {line_number}: a gate row has no skew, found {skew!r}")
            match = re.match(r"u_gate_([a-z]+)\.", name)
            if not match:
                raise TableError(f"line {line_number}: gate name {name!r} is not a regional gate")
            row["gate"] = name
            name = match.group(1).upper()
        else:
            row["skew"] = number(skew, line_number, "skew_ns")
        key = (kind, name, corner)
        if key in rows:
            raise TableError(f"line {line_number}: second row for {kind} {name} at {corner}")
        rows[key] = row

    wanted = [("region", region) for region in REGIONS]
    wanted += [("gate", region) for region in REGIONS if region != "ungated"]
    wanted += [("domain", "clk_core"), ("gates", "spread")]
    for corner in CORNERS:
        for kind, name in wanted:
            if (kind, name, corner) not in rows:
                raise TableError(f"{path}: no {kind} row for {name} at {corner}")
    return rows


def list_table(widths, header, body):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def region_table(rows, corner):
    header = ["Region", "Flops", "SRAM pins", "Earliest (ns)", "Latest (ns)", "Skew (ns)"]
    widths = [16, 12, 12, 14, 14, 14]
    if corner == "ss":
        header.append("Limits")
        widths.append(10)
    body = []
    for kind, name, label in [("region", region, region) for region in REGIONS] + [("domain", "clk_core", "domain")]:
        row = rows[(kind, name, corner)]
        cells = [label, f"{row['flops']:,}", f"{row['srams']:,}",
                 f"{row['earliest']:.3f}", f"{row['latest']:.3f}", f"{row['skew']:.3f}"]
        if corner == "ss":
            cells.append("met" if row["check"] == "ok" else "missed")
        body.append(cells)
    return list_table(widths, header, body)


def gate_table(rows):
    header = ["Gate", "Flops", "SRAM pins"] + [f"{corner} {side} (ns)" for corner in CORNERS for side in ("early", "late")]
    body = []
    for region in REGIONS[:-1]:
        first = rows[("gate", region, "ss")]
        cells = [f"``{first['gate']}``", f"{first['flops']:,}", f"{first['srams']:,}"]
        for corner in CORNERS:
            row = rows[("gate", region, corner)]
            if row["gate"] != first["gate"]:
                raise TableError(f"region {region} has gate {row['gate']} at {corner} and {first['gate']} at ss")
            cells += [f"{row['earliest']:.3f}", f"{row['latest']:.3f}"]
        body.append(cells)
    return list_table([24, 9, 9] + [8] * 6, header, body)


def section(rows, run, commit):
    lines = textwrap.wrap(f"This section is generated by ``scripts/clock_table.py`` from the clock report of run "
                          f"{run} at commit {commit}. Arrivals are those of the ``clk_core`` rise with the "
                          "constraints' derates, and skew is the spread of late arrivals. The limits are judged "
                          "at ss. Arrivals at the SRAM clock pins rest on the SRAM's typical view at every corner "
                          "and are estimates.", 78) + [""]
    for corner in CORNERS:
        lines += [f"Latency and skew at {corner}:", ""] + region_table(rows, corner) + [""]
    lines += ["Regional gates, sinks behind each gate and arrivals at its clock pin:", ""] + gate_table(rows) + [""]

    spreads = {corner: rows[("gates", "spread", corner)]["skew"] for corner in CORNERS}
    verdict = "meets" if rows[("gates", "spread", "ss")]["check"] == "ok" else "misses"
    gated = sum(rows[("region", region, "ss")]["flops"] for region in REGIONS[:-1])
    total = rows[("domain", "clk_core", "ss")]["flops"]
    if total == 0:
        raise TableError("the domain has no flops")
    lines += textwrap.wrap(f"The gates' clock pins spread over {spreads['ss']:.3f} ns at ss, which {verdict} "
                           f"its limit ({spreads['tt']:.3f} ns at tt and {spreads['ff']:.3f} ns at ff). "
                           f"{gated:,} of {total:,} ``clk_core`` flops ({100 * gated / total:.1f}%) sit behind a "
                           "regional gate.", 78) + [""]
    return lines


def rewrite(document, lines):
    if not os.path.isfile(document):
        raise TableError(f"no document at {document}")
    with open(document) as handle:
        text = handle.read().split("\n")
    begins = [index for index, line in enumerate(text) if line.strip() == BEGIN]
    ends = [index for index, line in enumerate(text) if line.strip() == END]
    if len(begins) != 1 or len(ends) != 1 or begins[0] > ends[0]:
        raise TableError(f"{document} must hold '{BEGIN}' once, followed by '{END}' once")
    result = text[:begins[0] + 1] + [""] + lines + text[ends[0]:]
    temporary = document + ".part"
    with open(temporary, "w") as handle:
        handle.write("\n".join(result))
    os.replace(temporary, document)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="clock_table.csv of the clock report")
    parser.add_argument("document", help="document with the marked section")
    parser.add_argument("--run", required=True, help="run that made the database")
    parser.add_argument("--commit", required=True, help="commit of that run")
    arguments = parser.parse_args()
    try:
        if not arguments.run.strip() or not arguments.commit.strip():
            raise TableError("the run and the commit must both be named")
        rows = read_table(arguments.table)
        rewrite(arguments.document, section(rows, arguments.run, arguments.commit))
    except TableError as error:
        print(f"clock_table.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
