import argparse
import json
import sys
from pathlib import Path

LIMIT_PCT = 15.0
MIN_FLOP_SHARE = 0.95       # flip-flop outputs that carry an RTL register's activity
MIN_PIN_SHARE = 0.20        # pins annotated from the VCD file, the rest propagated by OpenSTA
MIN_RESOLVED = 0.99         # mapped pins that OpenSTA found by name
STOPPED_DENSITY = 1e6       # transitions per second at a tile's clock gate that still count as stopped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True)
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()

    faults = []
    summary = json.loads(Path(args.activity, "activity.json").read_text())
    instances = summary["instances"]

    # REPORTS
    power = {}
    gates = {}
    parasitics = set()
    for path in args.results:
        if not Path(path).exists():
            faults.append(f"no power results in {path}")
            continue
        lines = Path(path).read_text().splitlines()
        if not any(line.startswith("parasitics\t") for line in lines):
            faults.append(f"no parasitics line in {path}, so its annotation was not checked")
        for line in lines:
            fields = line.split("\t")
            if fields[0] == "power":
                name, window, state, annotated, rest = fields[1:6]
                groups = dict(zip(fields[6::2], map(float, fields[7::2])))
                standard_cells = groups["Total"] - groups["Macro"] - groups["Pad"]
                power[(name, window, state)] = (standard_cells, int(annotated), int(rest))
            elif fields[0] == "gate":
                name, window, state, pin, density, duty, origin = fields[1:8]
                gates[(window, pin)] = float(density)
            elif fields[0] == "parasitics":
                parasitics.add(fields[1])

    # ANNOTATION
    for name, entry in instances.items():
        flop_share = entry["mapped_flops"] / entry["flops"]
        if flop_share < MIN_FLOP_SHARE:
            faults.append(f"{name}: only {100 * flop_share:.1f}% of flip-flop outputs mapped to RTL registers")
        counts = {(annotated, rest) for key, (watts, annotated, rest) in power.items() if key[0] == name}
        for annotated, rest in sorted(counts):
            pin_share = annotated / (annotated + rest)
            print(f"{name}: {entry['mapped_flops']} of {entry['flops']} flip-flop outputs ({100 * flop_share:.1f}%) "
                  f"and {annotated} of {annotated + rest} pins ({100 * pin_share:.1f}%) annotated")
            if pin_share < MIN_PIN_SHARE:
                faults.append(f"{name}: only {100 * pin_share:.1f}% of pins annotated")
            if annotated < MIN_RESOLVED * entry["mapped_pins"]:
                faults.append(f"{name}: OpenSTA found {annotated} of {entry['mapped_pins']} mapped pins")

    # WINDOW POWER
    # A tile's power is weighted between its clock running and stopped by the share of clock edges that reached it.
    totals = {}
    for window in ("load", "idle"):
        total = 0.0
        for name, entry in instances.items():
            fraction = entry["clock_fraction"][window]
            needed = {"running": fraction > 0, "stopped": fraction < 1}
            values = {}
            for state, wanted in needed.items():
                if wanted:
                    if (name, window, state) not in power:
                        faults.append(f"no report_power line for {name} {window} with the clock {state}")
                        values[state] = 0.0
                    else:
                        values[state] = power[(name, window, state)][0]
            if needed["running"] and needed["stopped"]:
                watts = values["stopped"] + fraction * (values["running"] - values["stopped"])
            else:
                watts = values.get("running", values.get("stopped", 0.0))
            total += watts
            print(f"{name} {window}: {1e3 * watts:.3f} mW, clock running {100 * fraction:.1f}%")
        totals[window] = total

    # STOPPED CLOCKS
    # In the idle window no edge may reach a tile, in the VCD file and at the top's clock gates in OpenSTA.
    for name, entry in instances.items():
        if entry["level"] == "tile" and entry["clock_fraction"]["idle"] != 0:
            faults.append(f"{name}: clock ran {100 * entry['clock_fraction']['idle']:.2f}% of the idle window")
    idle_gates = {pin: density for (window, pin), density in gates.items() if window == "idle"}
    if len(idle_gates) != 12:
        faults.append(f"{len(idle_gates)} tile clock gates reported in the idle window, expected 12")
    for pin, density in sorted(idle_gates.items()):
        if density > STOPPED_DENSITY:
            faults.append(f"{pin} toggles at {density:.3g}/s in the idle window")
    stopped = sum(1 for density in idle_gates.values() if density <= STOPPED_DENSITY)
    print(f"tile clock gates stopped in the idle window: {stopped} of {len(idle_gates)}")

    # RESULT
    load_mw = 1e3 * totals["load"]
    idle_mw = 1e3 * totals["idle"]
    print(f"parasitics: {', '.join(sorted(parasitics))}; idle activity from the {summary['windows']['idle']['source']} window")
    print(f"FIGURE load_power_mw {load_mw:.3f}")
    print(f"FIGURE idle_power_mw {idle_mw:.3f}")
    if load_mw <= 0:
        faults.append("load window power is not positive")
        ratio = float("inf")
    else:
        ratio = 100 * idle_mw / load_mw
    print(f"FIGURE idle_ratio_pct {ratio:.2f}")
    for fault in faults:
        print(f"FAIL {fault}")
    if ratio > LIMIT_PCT:
        print(f"FAIL idle_ratio_pct {ratio:.2f} above {LIMIT_PCT:.0f}")
    elif not faults:
        print(f"PASS idle_ratio_pct {ratio:.2f} within {LIMIT_PCT:.0f}")
    if faults:
        print("FAIL idle power check could not run cleanly")
    if faults or ratio > LIMIT_PCT:
        sys.exit(1)


if __name__ == "__main__":
    main()
