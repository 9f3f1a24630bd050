import argparse
import json
import re
import sys
from pathlib import Path

WINDOW_FIGURES = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
TILES = 12
DESIGN_SCOPE = "rtu_tb.dut"
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_bench_log(path):
    figures = {}
    period_ns = None
    passed = False
    for line in Path(path).read_text().splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"run \w+, seed \d+, clock period (\S+) ns", line)
        if match:
            period_ns = float(match.group(1))
        if line == "BENCH PASS":
            passed = True
    if not passed:
        fail(f"the workload run in {path} did not end with BENCH PASS")
    if period_ns is None:
        fail(f"no clock period line in {path}")
    windows = {}
    for window, names in WINDOW_FIGURES.items():
        for name in names:
            if name not in figures:
                fail(f"FIGURE {name} missing from {path}")
        start, end = (round(figures[name] * 1000) for name in names)
        if end <= start:
            fail(f"{window} window is empty: {start} to {end} ps")
        windows[window] = (start, end)
    return windows, period_ns


# VCD HEADER
def read_vcd_header(stream):
    scopes = []
    variables = {}
    timescale_ps = None
    pending = ""
    for line in stream:
        pending += line
        if "$end" not in line:
            continue
        tokens = pending.split()
        pending = ""
        if tokens[0] == "$scope":
            scopes.append(tokens[2])
        elif tokens[0] == "$upscope":
            scopes.pop()
        elif tokens[0] == "$var":
            width = int(tokens[2])
            code = tokens[3]
            name = ".".join(scopes + [tokens[4]])
            if len(tokens) == 7 and tokens[5].startswith("["):
                bounds = tokens[5][1:-1].split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            else:
                msb = lsb = None
            variables[name] = (code, width, msb, lsb)
        elif tokens[0] == "$timescale":
            match = re.match(r"(\d+)(\w+)", "".join(tokens[1:-1]))
            scale = {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[match.group(2)]
            timescale_ps = int(match.group(1)) * scale
        elif tokens[0] == "$enddefinitions":
            break
    if timescale_ps != 1:
        fail(f"design VCD timescale is {timescale_ps} ps, expected 1 ps")
    return variables


def find_bit(variables, name):
    if name in variables:
        code, width, msb, lsb = variables[name]
        if width == 1:
            return code, 0
        return None
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if not match or match.group(1) not in variables:
        return None
    code, width, msb, lsb = variables[match.group(1)]
    if msb is None:
        return None
    index = int(match.group(2))
    if msb >= lsb and lsb <= index <= msb:
        return code, index - lsb
    if msb < lsb and msb <= index <= lsb:
        return code, lsb - index
    return None


def rtl_name(netlist_name):
    return netlist_name.replace("\\", "").replace("/", ".")


# The final stage drops the escapes of net names and replaces their brackets, dots and dollar signs with '_'. A net
# that find_bit cannot place is looked up by a key in which these and the scope dividers are '_', ending in _N_ for
# bit N of a vector. A key that two RTL signals share maps nothing.
NAME_MARKS = re.compile(r"[/.\[\]$]")
BIT_KEY = re.compile(r"(.*)_(\d+)_$")


def name_key(name):
    return NAME_MARKS.sub("_", name.replace("\\", ""))


def key_index(variables):
    index = {}
    for name in variables:
        index.setdefault(name_key(name), []).append(name)
    return index


def find_clean_bit(variables, index, name):
    key = name_key(name)
    candidates = [(signal, None) for signal in index.get(key, [])]
    match = BIT_KEY.match(key)
    if match:
        candidates += [(signal, match.group(2)) for signal in index.get(match.group(1), [])]
    if len(candidates) != 1:
        return None
    signal, bit = candidates[0]
    return find_bit(variables, signal if bit is None else f"{signal}[{bit}]")


# NETLIST MAPPING
# Every pin of a net whose name is an RTL signal takes that signal's activity. A flip-flop whose output net kept
# no RTL name takes its register's activity on QN inverted, which is how the kit's QN-only flops are mapped. The
# register is named by the flop's name in the database, and the pins by their names in the netlist.
def map_netlist(path, prefix, variables, index):
    nets = {}
    flops = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "net":
            nets[fields[1]] = [pin for pin in fields[2:] if not pin.startswith("$")]
        elif fields[0] == "flop":
            if len(fields) != 5:
                fail(f"flop line of {len(fields)} fields in {path}: {line}")
            flops.append(fields[2:])
    if not nets or not flops:
        fail(f"netlist dump {path} has no nets or no flip-flops")

    signals = {}
    net_signal = {}
    for net, pins in nets.items():
        bit = find_bit(variables, f"{prefix}.{rtl_name(net)}") or find_clean_bit(variables, index, f"{prefix}.{net}")
        if bit:
            signals.setdefault((*bit, False), []).extend(pins)
            net_signal[net] = bit
    mapped_flops = 0
    for output, net, register in flops:
        if net in net_signal:
            mapped_flops += 1
            continue
        bit = find_bit(variables, f"{prefix}.{rtl_name(FLOP_SUFFIX.sub('', register))}")
        if bit and net in nets:
            signals.setdefault((*bit, output == "QN"), []).extend(nets[net])
            net_signal[net] = bit
            mapped_flops += 1
    pin_count = sum(len(pins) for pins in nets.values())
    mapped_pins = sum(len(pins) for pins in signals.values())
    statistics = {"flops": len(flops), "mapped_flops": mapped_flops, "pins": pin_count, "mapped_pins": mapped_pins}
    return signals, statistics


def vcd_code(number):
    characters = []
    while True:
        characters.append(chr(33 + number % 94))
        number //= 94
        if number == 0:
            return "".join(characters)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--idle-source", default="idle", choices=["idle", "load"],
                        help="window whose activity is written as the idle window")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    windows, period_ns = read_bench_log(args.log)
    sources = {"load": windows["load"], "idle": windows[args.idle_source]}
    with open(args.vcd) as stream:
        variables = read_vcd_header(stream)
        index = key_index(variables)

        # INSTANCES
        instances = [("top", "top", DESIGN_SCOPE, args.top_netlist)]
        for i in range(TILES):
            instances.append((f"tile{i}", "tile", f"{DESIGN_SCOPE}.g_tile[{i}].u_tile", args.tile_netlist))
        mappings = []
        summary = {"period_ns": period_ns, "windows": {}, "instances": {}}
        for window, (start, end) in sources.items():
            summary["windows"][window] = {"start_ps": start, "end_ps": end, "source": window if window == "load"
                                          else args.idle_source}
        for name, level, prefix, netlist in instances:
            signals, statistics = map_netlist(netlist, prefix, variables, index)
            clock = find_bit(variables, f"{prefix}.clk")
            if clock is None:
                fail(f"no clock {prefix}.clk in the design VCD")
            mappings.append((name, level, signals, clock))
            summary["instances"][name] = {"level": level, "scope": prefix, **statistics}
            print(f"{name}: {statistics['mapped_flops']} of {statistics['flops']} flip-flop outputs and "
                  f"{statistics['mapped_pins']} of {statistics['pins']} pins mapped to RTL signals")

        # WATCH LIST
        # watch[code][bit] lists (instance, output code, inverted) for every output file that carries the bit.
        watch = {}
        headers = []
        for index, (name, level, signals, clock) in enumerate(mappings):
            lines = ["$timescale 1ps $end", f"$scope module rtu_{level} $end"]
            for number, ((code, bit, inverted), pins) in enumerate(sorted(signals.items())):
                output_code = vcd_code(number)
                watch.setdefault(code, {}).setdefault(bit, []).append((index, output_code, inverted))
                lines.extend(f"$var wire 1 {output_code} {pin} $end" for pin in pins)
            lines += ["$upscope $end", "$enddefinitions $end", ""]
            headers.append("\n".join(lines))
        clocks = {}
        for index, (name, level, signals, clock) in enumerate(mappings):
            clocks.setdefault(clock, []).append(index)
            watch.setdefault(clock[0], {}).setdefault(clock[1], [])

        # VALUE CHANGES
        # Both windows are written in one pass. A window's file starts with every value at its start time, and its
        # last time stamp is the window's end, since OpenSTA takes the duration from the first and last stamps.
        values = {}
        files = {}
        clock_toggles = {(window, index): 0 for window in sources for index in range(len(mappings))}
        active = []
        pending = sorted((start, end, window) for window, (start, end) in sources.items())
        time = 0

        def open_window(window):
            for index, (name, level, signals, clock) in enumerate(mappings):
                handle = open(out / f"{name}.{window}.vcd", "w")
                handle.write(headers[index])
                handle.write(f"#{sources[window][0]}\n")
                for (code, bit, inverted) in signals:
                    output_code = next(entry[1] for entry in watch[code][bit] if entry[0] == index)
                    handle.write(f"{((values.get(code, 0) >> bit) & 1) ^ inverted}{output_code}\n")
                files[(window, index)] = handle
            active.append(window)

        def close_window(window):
            for index in range(len(mappings)):
                handle = files.pop((window, index))
                if time < sources[window][1]:
                    handle.write(f"#{sources[window][1]}\n")
                handle.close()
            active.remove(window)

        def stamp(new_time):
            for window in active[:]:
                if new_time > sources[window][1]:
                    close_window(window)
            while pending and new_time > pending[0][0]:
                start, end, window = pending.pop(0)
                open_window(window)
            for window in active:
                for index in range(len(mappings)):
                    files[(window, index)].write(f"#{new_time}\n")

        for line in stream:
            head = line[0]
            if head == "#":
                new_time = int(line[1:])
                if active or (pending and new_time > pending[0][0]):
                    stamp(new_time)
                time = new_time
                if not active and not pending:
                    break
                continue
            if head == "b":
                bits, code = line[1:].split()
                if code not in watch:
                    continue
                new = int(bits.replace("x", "0").replace("z", "0"), 2)
            elif head in "01xz":
                code = line[1:].strip()
                if code not in watch:
                    continue
                new = 1 if head == "1" else 0
            else:
                continue
            old = values.get(code, 0)
            values[code] = new
            if not active:
                continue
            changed = old ^ new
            bits = watch[code]
            while changed:
                low = changed & -changed
                bit = low.bit_length() - 1
                changed ^= low
                if bit not in bits:
                    continue
                level = (new >> bit) & 1
                for window in active:
                    for index, output_code, inverted in bits[bit]:
                        files[(window, index)].write(f"{level ^ inverted}{output_code}\n")
                    for index in clocks.get((code, bit), ()):
                        clock_toggles[(window, index)] += 1
        if pending or active:
            fail(f"design VCD ends at {time} ps, before the end of the windows")

    # CLOCK FRACTIONS
    # The share of the window's clock edges that reached each instance, from its own clock pin.
    jobs = []
    for window, (start, end) in sources.items():
        cycles = (end - start) / (period_ns * 1000)
        for index, (name, level, signals, clock) in enumerate(mappings):
            fraction = clock_toggles[(window, index)] / (2 * cycles)
            summary["instances"][name].setdefault("clock_fraction", {})[window] = round(fraction, 6)
            jobs.append(f"{name}\t{level}\t{window}\t{round(fraction, 6)}\n")
            print(f"{name} {window}: clock running {100 * fraction:.1f}% of {cycles:.0f} cycles")
    (out / "activity.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out / "jobs.tsv").write_text("".join(jobs))


if __name__ == "__main__":
    main()
