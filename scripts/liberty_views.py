#!/usr/bin/env python3
"""Liberty view with supplies and derated checks"""

import argparse
import math
import re
import sys

INTERFACES = [("hdr", "hdr_"), ("post", "post_"), ("match", "match_"), ("exc", "exc_"), ("scan", "scan_in"),
              ("scan", "scan_out"), ("reset", "core_rst_n"), ("reset", "host_rst_n"), ("test", "scan_en"),
              ("test", "test_mode")]
TOLERANCE_PS = 0.01


def interface(pin):
    for name, prefix in INTERFACES:
        if pin.startswith(prefix):
            return name
    raise SystemExit(f"liberty_views: FAIL pin {pin} belongs to no interface")


def read_figures(path):
    margins = {}
    references = {}
    sram = None
    with open(path) as figures:
        for line in figures:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "margin" and len(fields) == 7:
                _, run, pin, key, transition, min_max, value = fields
                margins[(run, pin, key, transition, min_max)] = float(value)
            elif fields[0] == "reference" and len(fields) == 8:
                references[(fields[1], fields[2])] = (float(fields[4]), float(fields[6]), fields[7])
            elif fields[0] == "sram_arc" and len(fields) == 6:
                sram = (fields[1], float(fields[3]), float(fields[5]))
            else:
                raise SystemExit(f"liberty_views: FAIL unparsed line in {path}: {line.strip()}")
    wanted = {(run, clock) for run in ("derated", "driven") for clock in ("core_clk", "host_clk")}
    if not margins or set(references) != wanted or sram is None:
        raise SystemExit(f"liberty_views: FAIL {path} lacks margins, a reference arrival or the SRAM arc")
    return margins, references, sram


def read_checks(lines):
    """Return the setup and hold arcs of the view as {(pin, clock, check): {transition: (line index, value)}}"""
    checks = {}
    pin = related = kind = transition = None
    for index, line in enumerate(lines):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin = match.group(1)
        elif match := re.match(r'\s*related_pin : "([^"]+)"', line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type : (setup_rising|hold_rising);", line):
            kind = "setup" if match.group(1) == "setup_rising" else "hold"
        elif match := re.match(r"\s*timing_type : ", line):
            kind = None
        elif match := re.match(r"\s*(rise|fall)_constraint\(scalar\)", line):
            transition = match.group(1)
        elif (match := re.match(r'\s*values\("([-0-9.eE+]+)"\);', line)) and transition and kind:
            checks.setdefault((pin, related, kind), {})[transition] = (index, float(match.group(1)))
            transition = None
        elif re.match(r"\s*timing\(\)", line):
            related = kind = transition = None
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal", help="view written by write_timing_model")
    parser.add_argument("figures", help="margins from flow/liberty_views.tcl")
    parser.add_argument("output", help="corrected view")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    margins, references, sram = read_figures(args.figures)
    lines = open(args.nominal).read().split("\n")
    checks = read_checks(lines)
    if not checks:
        raise SystemExit(f"liberty_views: FAIL no setup or hold arc in {args.nominal}")
    print(f"liberty_views: {len(checks)} check arcs in {args.nominal}")

    # Hold the nominal margins to the view's own constraints
    mismatches = []
    for (pin, clock, check), values in checks.items():
        min_max = "max" if check == "setup" else "min"
        for transition, (_, value) in values.items():
            nominal = margins.get(("nominal", pin, f"{clock}_rise", transition, min_max))
            if nominal is None or abs(nominal - value) > TOLERANCE_PS:
                mismatches.append(f"{pin} {check} {transition}: view {value:.5f}, timed {nominal}")
    for (run, pin, key, transition, min_max) in margins:
        if run == "nominal" and key.endswith("_rise") and key != "path_delay":
            check = "setup" if min_max == "max" else "hold"
            if transition not in checks.get((pin, key[:-5], check), {}):
                mismatches.append(f"{pin} {check} {transition} to {key}: timed but not in the view")
    status = "PASS" if not mismatches else "FAIL"
    print(f"{status} nominal margins: {sum(len(values) for values in checks.values())} view constraints"
          f"{', ' + str(len(mismatches)) + ' differ: ' + '; '.join(mismatches[:5]) if mismatches else ' equal to 0.01 ps'}")
    if mismatches:
        sys.exit(1)

    # Size each interface's guard band from the sign-off's port drivers
    # A view's scalar check sees neither the input slew of a port's driver nor the clock port's driver. The band is
    # the largest amount by which a pin's sign-off margin, counted from the reference register with the drivers in
    # place, exceeds the view's margin counted from the published arrival with the driver's delay added at the top.
    resets = {pin for (run, pin, key, _, _) in margins if key == "path_delay"}
    guard = {}
    worst = {}
    excesses = []
    for (run, pin, key, transition, min_max), derated in margins.items():
        if run != "derated" or key == "load" or (key == "path_delay") != (pin in resets) or \
                key == "path_delay" and min_max == "min":
            continue
        driven = margins.get(("driven", pin, key, transition, min_max))
        loads = [margins.get((run, pin, "load", transition, min_max)) for run in ("driven", "derated")]
        if driven is None or None in loads:
            raise SystemExit(f"liberty_views: FAIL {pin} {key} {transition} {min_max} not timed with the drivers")
        driver = loads[0] - loads[1]
        if key == "path_delay":
            excess = driven - driver - derated
        else:
            clock = key.removesuffix("_rise")
            sign_off = references[("driven", clock)]
            view = references[("derated", clock)]
            if min_max == "max":
                excess = driven + sign_off[1] - (derated + view[1] + driver)
            else:
                excess = driven - sign_off[0] + view[0] + driver - derated
        name = (interface(pin), "setup" if min_max == "max" else "hold")
        excesses.append(f"excess {name[0]} {name[1]} {pin} {transition} {excess:.2f}")
        if excess > guard.get(name, 0.0):
            guard[name] = excess
            worst[name] = pin
    guard = {name: math.ceil(value * 10) / 10 for name, value in guard.items()}

    # Write the derated constraints with each interface's guard band
    # A reset port keeps one setup arc, whose rise and fall constraints carry data delay and check without clock
    # latency, as the block's max delay is timed.
    output = list(lines)
    added = {}
    changed = 0
    for (pin, clock, check), values in checks.items():
        min_max = "max" if check == "setup" else "min"
        reset = pin in resets
        band = guard.get((interface(pin), check), 0.0)
        for transition in ("rise", "fall"):
            key = "path_delay" if reset else f"{clock}_rise"
            derated = margins.get(("derated", pin, key, transition, min_max))
            if derated is None:
                if transition in values:
                    raise SystemExit(f"liberty_views: FAIL {pin} {check} {transition} has no derated margin")
                continue
            text = f"{derated + band:.5f}"
            if transition in values:
                index = values[transition][0]
                output[index] = re.sub(r'values\("[^"]+"\)', f'values("{text}")', output[index])
            else:
                index = max(entry[0] for entry in values.values()) + 1
                indent = re.match(r"\s*", output[index]).group(0)
                added.setdefault(index, []).extend([
                    f"{indent}{transition}_constraint(scalar) {{", f'{indent}  values("{text}");', f"{indent}}}"])
            changed += 1
    for index in sorted(added, reverse=True):
        output[index + 1:index + 1] = added[index]
    print(f"liberty_views: {changed} constraints derated, {sum(len(group) // 3 for group in added.values())} added")

    text = "\n".join(output)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    if not voltage:
        raise SystemExit(f"liberty_views: FAIL no nom_voltage in {args.nominal}")

    # Replace the supply pins by power and ground pins
    supplies, count = re.subn(r'\n\s*pin\("(VDD|VSS)"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}', "",
                              text)
    if count != 2:
        raise SystemExit(f"liberty_views: FAIL found {count} of the 2 supply pins in {args.nominal}")
    text = supplies
    text, count = re.subn(r"(\n(\s*)nom_voltage\s*:\s*[0-9.]+;)",
                          rf"\1\n\2voltage_map (VDD, {voltage.group(1)});\n\2voltage_map (VSS, 0.0);", text, count=1)
    text, cells = re.subn(r"(\n(\s*)is_macro_cell : true;)",
                          r'\1\n\2pg_pin ("VDD") {\n\2  voltage_name : VDD;\n\2  pg_type : primary_power;\n\2}'
                          r'\n\2pg_pin ("VSS") {\n\2  voltage_name : VSS;\n\2  pg_type : primary_ground;\n\2}', text)
    if count != 1 or cells != 1:
        raise SystemExit("liberty_views: FAIL could not place the voltage map or the power pins")
    text, signals = re.subn(r'(\n(\s*)(?:pin|bus)\("[^"]+"\) \{\n\s*(?:bus_type : \S+;\n\s*)?direction : \w+;)',
                            r"\1\n\2  related_power_pin : VDD;\n\2  related_ground_pin : VSS;", text)
    print(f"liberty_views: VDD and VSS are power and ground pins at {voltage.group(1)} V, {signals} pin and bus groups "
          f"name them")

    # Record the reference register's arrivals from the slice's clock pin and the guard bands in the comment
    arrivals = []
    for clock in ("core_clk", "host_clk"):
        early, late, _ = references[("derated", clock)]
        arrivals.append(f"reference_arrival {clock} early {early:.1f} late {late:.1f}")
    bands = [f"guard_band {name} {check} {guard.get((name, check), 0.0):.1f}"
             for name in ("hdr", "post", "match", "exc", "scan", "reset") for check in ("setup", "hold")]
    comment = ("Setup and hold constraints carry the sign-off's derates and guard bands, clock-to-output arcs are "
               "nominal, times in ps, " + ", ".join(arrivals + bands))
    text, count = re.subn(r'comment\s*:\s*"[^"]*";', f'comment : "{comment}";', text, count=1)
    if count != 1:
        raise SystemExit(f"liberty_views: FAIL no comment attribute in {args.nominal}")
    open(args.output, "w").write(text)

    # Summarize the figures
    with open(args.summary, "w") as summary:
        data_pin, derated, nominal = sram
        print(f"sram_arc {data_pin} late {derated:.2f} nominal {nominal:.2f} ratio {derated / nominal:.4f}",
              file=summary)
        for line in arrivals:
            print(line, file=summary)
        for (run, clock), (early, late, pin) in sorted(references.items()):
            print(f"reference {run} {clock} early {early:.2f} late {late:.2f} {pin}", file=summary)
        for line in sorted(excesses):
            print(line, file=summary)
        for name in ("hdr", "post", "match", "exc", "scan", "reset"):
            for check in ("setup", "hold"):
                print(f"guard_band {name} {check} {guard.get((name, check), 0.0):.1f} "
                      f"{worst.get((name, check), '-')}", file=summary)
    print("".join(line for line in open(args.summary) if not line.startswith("excess")), end="")
    print(f"liberty_views: wrote {args.output}")


if __name__ == "__main__":
    main()
