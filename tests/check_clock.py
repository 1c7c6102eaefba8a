#!/usr/bin/env python3
# ============================================================================
# check_clock.py : clock skew, PHY balance and SRAM lead
# ============================================================================
"""Usage: check_clock.py [--skew-max PS] [DIR]

Reads clocks_slow.txt and clocks_fast.txt from DIR (build/clocks by default),
as written by flow/clock_report.tcl, prints the figures and fails unless
every judged target holds. The register skew target is 10% of the period,
68 ps at 680 ps unless --skew-max gives another. tests/cases/clock_bad/
holds a pair whose PHY clock pin is 45 ps off its registers at both
corners, which must fail.
"""
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets (ps)
# ----------------------------------------------------------------------------

PHY_BALANCE_MAX = 30.0
SRAM_LEAD_MIN   = 50.0
SRAM_LEAD_MAX   = 100.0
SKEW_MAX        = 68.0
SRAM_INSTANCES  = 38

CORNERS = {"slow": ("SS", "max"), "fast": ("FF", "min")}
CLOCKS  = ("clk", "hclk")

TEXT_KEYS = ("corner", "arrival", "stage", "database", "parasitics")
NUMBER_KEYS = (
    ["parasitics.unannotated_drivers"]
    + [f"{clock}.registers.{name}" for clock in CLOCKS
       for name in ("count", "min", "mean", "max", "spread")]
    + [f"{clock}.path_skew.{check}" for clock in CLOCKS for check in ("setup", "hold")]
    + ["phy.pin", "phy.tx_registers", "phy.rx_registers", "phy.registers.mean", "phy.balance"]
    + ["sram.instances", "sram.pins"]
    + [f"clk.srams.{name}" for name in ("count", "min", "mean", "max", "spread")]
    + [f"sram.lead.{name}" for name in ("min", "mean", "max")]
    + ["sram.hold_slack", "sram.read_setup_slack", "sram.write_setup_slack"]
    + ["hold_buffers.all", "hold_buffers.sram"]
)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_report(path, corner, problems):
    """Figures of one corner, or None. Every fault goes to problems."""
    tag = CORNERS[corner][0]
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problems.append(f"{tag} report unreadable ({error.strerror}: {path})")
        return None

    figures = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            problems.append(f"{tag} report line {number} unparsable: {line.strip()!r}")
            continue
        key, value = fields
        if key in figures:
            problems.append(f"{tag} report key {key} given twice")
            continue
        figures[key] = value

    for key in TEXT_KEYS:
        if key not in figures:
            problems.append(f"{tag} report lacks {key}")
    numbers = {}
    for key in NUMBER_KEYS + [k for k in figures if k.startswith(("lead:", "feeders:"))]:
        if key not in figures:
            problems.append(f"{tag} report lacks {key}")
            continue
        try:
            value = float(figures[key])
        except ValueError:
            problems.append(f"{tag} {key} is not a number: {figures[key]!r}")
            continue
        if math.isnan(value) or math.isinf(value):
            problems.append(f"{tag} {key} is {figures[key]}")
            continue
        numbers[key] = value

    if figures.get("corner", corner) != corner:
        problems.append(f"{tag} report is for corner {figures['corner']}")
    if figures.get("arrival", CORNERS[corner][1]) != CORNERS[corner][1]:
        problems.append(f"{tag} report takes {figures['arrival']} arrivals, "
                        f"not {CORNERS[corner][1]}")

    leads = {key[5:]: value for key, value in numbers.items() if key.startswith("lead:")}
    feeders = {key[8:]: value for key, value in numbers.items() if key.startswith("feeders:")}
    if set(leads) != set(feeders):
        problems.append(f"{tag} SRAM pins with a lead and with feeders differ")
    if "sram.pins" in numbers and len(leads) != numbers["sram.pins"]:
        problems.append(f"{tag} report has {len(leads)} SRAM leads for "
                        f"{numbers['sram.pins']:.0f} pins")
    if numbers.get("sram.instances", SRAM_INSTANCES) != SRAM_INSTANCES:
        problems.append(f"{tag} report has {numbers['sram.instances']:.0f} SRAMs, "
                        f"not {SRAM_INSTANCES}")
    for pin, count in sorted(feeders.items()):
        if count < 1:
            problems.append(f"{tag} SRAM pin {pin} has no feeding registers")
    if all(key in numbers for key in ("phy.pin", "phy.registers.mean", "phy.balance")):
        balance = numbers["phy.pin"] - numbers["phy.registers.mean"]
        if abs(balance - numbers["phy.balance"]) > 0.15:
            problems.append(f"{tag} phy.balance {numbers['phy.balance']:.1f} is not "
                            f"phy.pin less phy.registers.mean ({balance:.1f})")
    for key in ("clk.registers.count", "hclk.registers.count",
                "phy.tx_registers", "phy.rx_registers"):
        if numbers.get(key, 1) < 1:
            problems.append(f"{tag} {key} is 0")

    return {"text": figures, "numbers": numbers, "leads": leads}


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def show(value, count=False):
    if value is None:
        return "-"
    return f"{value:.0f}" if count else f"{value:.1f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main(argv):
    global SKEW_MAX
    if len(argv) >= 2 and argv[0] == "--skew-max":
        SKEW_MAX = float(argv[1])
        argv = argv[2:]
    if argv and argv[0].startswith("-"):
        print(__doc__)
        return 2
    folder = argv[0] if argv else "build/clocks"

    problems = []
    reports = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"clocks_{corner}.txt")
        reports[corner] = read_report(path, corner, problems)

    slow, fast = reports["slow"], reports["fast"]
    if slow and fast:
        if slow["text"].get("stage") != fast["text"].get("stage"):
            problems.append("SS and FF reports are of different stages")
        if set(slow["leads"]) != set(fast["leads"]):
            problems.append("SS and FF reports list different SRAM pins")

    def figure(corner, key):
        report = reports[corner]
        return None if report is None else report["numbers"].get(key)

    failures = []
    rows = []

    # Register spread
    for clock in CLOCKS:
        key = f"{clock}.registers.spread"
        spread = figure("slow", key)
        verdict = "-" if spread is None else ("pass" if spread <= SKEW_MAX else "FAIL")
        if verdict == "FAIL":
            failures.append(f"{clock} register skew at SS {spread:.1f} ps > {SKEW_MAX:g}")
        rows.append((f"{clock} register skew", figure("slow", key), figure("fast", key),
                     f"<= {SKEW_MAX:g} at SS", verdict))

    # PHY balance
    verdicts = []
    for corner in CORNERS:
        balance = figure(corner, "phy.balance")
        if balance is None:
            continue
        if abs(balance) > PHY_BALANCE_MAX:
            failures.append(f"PHY clock pin balance at {CORNERS[corner][0]} "
                            f"{balance:+.1f} ps, beyond {PHY_BALANCE_MAX:.0f}")
            verdicts.append("FAIL")
        else:
            verdicts.append("pass")
    verdict = "-" if len(verdicts) < 2 else ("FAIL" if "FAIL" in verdicts else "pass")
    rows.append(("PHY pin minus registers", figure("slow", "phy.balance"),
                 figure("fast", "phy.balance"), f"within {PHY_BALANCE_MAX:.0f}", verdict))

    # SRAM lead
    lead_rows = []
    if slow:
        outside = []
        for pin in sorted(slow["leads"], key=natural):
            lead = slow["leads"][pin]
            fast_lead = fast["leads"].get(pin) if fast else None
            good = SRAM_LEAD_MIN <= lead <= SRAM_LEAD_MAX
            if not good:
                outside.append(lead)
            lead_rows.append((pin, lead, fast_lead, "pass" if good else "FAIL"))
        if outside:
            failures.append(f"SRAM clock lead at SS outside {SRAM_LEAD_MIN:.0f} to "
                            f"{SRAM_LEAD_MAX:.0f} ps at {len(outside)} of "
                            f"{len(slow['leads'])} pins ({min(outside):.1f} to "
                            f"{max(outside):.1f} ps)")
        verdict = "FAIL" if outside else ("pass" if slow["leads"] else "-")
    else:
        verdict = "-"
    for name in ("min", "mean", "max"):
        rows.append((f"SRAM clock lead {name}", figure("slow", f"sram.lead.{name}"),
                     figure("fast", f"sram.lead.{name}"),
                     f"{SRAM_LEAD_MIN:.0f} to {SRAM_LEAD_MAX:.0f} at SS" if name == "min" else "",
                     verdict if name == "min" else ""))

    # Reported only
    for clock in CLOCKS:
        for name in ("min", "mean", "max"):
            key = f"{clock}.registers.{name}"
            rows.append((f"{clock} insertion, registers {name}", figure("slow", key),
                         figure("fast", key), "", ""))
    for name in ("min", "mean", "max"):
        key = f"clk.srams.{name}"
        rows.append((f"clk insertion, SRAM pins {name}", figure("slow", key),
                     figure("fast", key), "", ""))
    rows.append(("clk insertion, PHY pin", figure("slow", "phy.pin"),
                 figure("fast", "phy.pin"), "", ""))
    for clock in CLOCKS:
        for check in ("setup", "hold"):
            key = f"{clock}.path_skew.{check}"
            rows.append((f"{clock} path skew, {check}", figure("slow", key),
                         figure("fast", key), "", ""))
    rows.append(("SRAM input hold slack", figure("slow", "sram.hold_slack"),
                 figure("fast", "sram.hold_slack"), "", ""))
    rows.append(("SRAM read setup slack", figure("slow", "sram.read_setup_slack"),
                 figure("fast", "sram.read_setup_slack"), "", ""))
    rows.append(("SRAM write setup slack", figure("slow", "sram.write_setup_slack"),
                 figure("fast", "sram.write_setup_slack"), "", ""))

    counts = [
        ("clk registers", "clk.registers.count"),
        ("hclk registers", "hclk.registers.count"),
        ("PHY transmit registers", "phy.tx_registers"),
        ("PHY receive registers", "phy.rx_registers"),
        ("SRAM clock pins", "sram.pins"),
        ("hold buffers", "hold_buffers.all"),
        ("hold buffers on SRAM inputs", "hold_buffers.sram"),
    ]

    print(f"{'Figure (ps)':34} {'SS':>8} {'FF':>8}  {'Target':22} Verdict")
    for name, at_slow, at_fast, target, verdict in rows:
        print(f"{name:34} {show(at_slow):>8} {show(at_fast):>8}  {target:22} {verdict}")
    print()
    print(f"{'Count':34} {'SS':>8} {'FF':>8}")
    for name, key in counts:
        print(f"{name:34} {show(figure('slow', key), True):>8} {show(figure('fast', key), True):>8}")
    if lead_rows:
        print()
        print(f"{'SRAM clock pin':50} {'SS lead':>8} {'FF lead':>8}  Verdict")
        for pin, lead, fast_lead, verdict in lead_rows:
            print(f"{pin:50} {show(lead):>8} {show(fast_lead):>8}  {verdict}")
    print()
    for problem in problems:
        print(f"report fault: {problem}")

    if problems or failures:
        print("clocks: FAIL, " + "; ".join(problems + failures))
        return 1
    print(f"clocks: PASS, skew, PHY balance and SRAM lead met in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
