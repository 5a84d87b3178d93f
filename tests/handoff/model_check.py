#!/usr/bin/env python3
# ============================================================================
# model_check.py : Liberty timing views against flat timing
# ============================================================================
"""Usage: model_check.py HANDOFF_DIR GRADE [MODE_CORNER...]
Environment: HANDOFF_NAME, the views' file name.

For each view of the grade (wide and narrow mode, SS and FF), whose library
must carry the view's own name, times every data port of the block twice
under the grade's hand-off SDC without its driving cells: flat, on the
netlist and SPEF, and through the view, as one instance of a top that
passes each port through. The worst setup and hold slack of each port must
agree: the view may read a slack at most OPTIMISM_PS above the flat one and
at most PESSIMISM_PS below it. Lists the exceptions with -through or -to,
which the views leave out. Exits 0 on a pass, 1 on a miss and 2 when a file
or a run cannot be read. MODE_CORNER (such as wide_ss) narrows the check to
some views."""

import concurrent.futures
import os
import re
import sys

import timer

VIEWS = [(mode, corner) for mode in ("wide", "narrow") for corner in ("ss", "ff")]
# A view that reads a port better than flat timing hides a miss at the top,
# so only rounding is allowed that way. A view that reads it worse costs the
# chip margin alone: up to 20 ps (1.8% of the core period) is accepted,
# since the router's timer reads a few port paths slower than the open one.
OPTIMISM_PS = 1.0
PESSIMISM_PS = 20.0
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")

MISSES = []


class InputError(Exception):
    pass


def judge(ok, text):
    print(f"model_check: {'pass' if ok else 'MISS'}: {text}")
    if not ok:
        MISSES.append(text)


def read(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    with open(path) as source:
        return source.read()


def commands(text):
    """The SDC's commands, continued lines joined, comments dropped."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def block_ports(netlist):
    """(name, direction) of every port bit, from the module header."""
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", netlist, re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports += [(f"{name}[{bit}]", direction) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append((name, direction))
    if not ports:
        raise InputError("the netlist declares no port")
    return ports


def wrapper(ports):
    """A top whose every port passes straight to one instance of the block."""
    buses = {}
    for name, direction in ports:
        base, _, bit = name.partition("[")
        buses.setdefault(base, [direction, []])
        if bit:
            buses[base][1].append(int(bit.rstrip("]")))
    lines = [f"module orx_chip ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines += [f"  lychee_orx u_orx ({connections});", "endmodule", ""]
    return "\n".join(lines)


def top_constraints(view_commands):
    """The view's constraints for the top. The block's inner pins and the
    derates of its macros stay out. A clock generated on an inner pin is
    replaced, in the port delays, by its master at the block's clock pin,
    with the delay counted from the edge at that pin; other commands on
    such a clock stay with the block. The global derates stay on delays
    alone: the view's delay arcs are written without them, and its setup
    and hold arcs with them."""
    masters = {}
    for command in view_commands:
        found = re.match(r"create_clock -name (\S+) .*\[get_ports \{?([^\]\}]+)\}?\]", command)
        if found:
            masters[found.group(2)] = found.group(1)
    inner = {}
    for command in view_commands:
        found = re.match(r"create_generated_clock -name (\S+) .*-source \[get_ports \{?([^\]\}]+)\}?\].*get_pins", command)
        if found:
            inner[found.group(1)] = masters[found.group(2)]
    kept, left = [], []
    for command in view_commands:
        named = [clock for clock in inner if re.search(rf"\{{{clock}\}}|\s{clock}(\s|$)", command)]
        if "get_pins" in command or "get_lib_cells" in command:
            left.append(command)
            continue
        if named and command.split()[0] in ("set_input_delay", "set_output_delay"):
            for clock in named:
                command = command.replace(f"{{{clock}}}", f"{{{inner[clock]}}}")
            command = command.replace(" -source_latency_included", "")
        elif named:
            left.append(command)
            continue
        if re.fullmatch(r"set_timing_derate -(early|late) [0-9.]+", command):
            command = command.replace("set_timing_derate", "set_timing_derate -cell_delay -net_delay")
        kept.append(re.sub(r"^current_design \S+", "current_design orx_chip", command))
    return "\n".join(kept) + "\n", left


def slacks(result):
    table = {}
    for words in result.values("port"):
        table[words[0]] = tuple(None if value == "none" else float(value) for value in words[1:3])
    return table


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    views, grade = sys.argv[1:3]
    grade_dir = os.path.join(views, grade)
    chosen = [(mode, corner) for mode, corner in VIEWS if f"{mode}_{corner}" in sys.argv[3:] or len(sys.argv) == 3]
    if not chosen:
        raise InputError(f"no view among {sys.argv[3:]}")
    view_name = os.environ.get("HANDOFF_NAME", "")
    if not view_name:
        raise InputError("no HANDOFF_NAME in the environment")
    work = os.path.join(views, "checks", f"model_{grade}")
    os.makedirs(work, exist_ok=True)
    netlist_file = os.path.join(views, f"{view_name}.v")
    ports = block_ports(read(netlist_file))
    with open(os.path.join(work, "orx_chip.v"), "w") as target:
        target.write(wrapper(ports))

    jobs = {}
    workers = max(1, min(3, int(os.environ.get("THREADS", "1"))))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for mode, corner in chosen:
            view = f"{view_name}_{grade}_{mode}_{corner}"
            sdc = read(os.path.join(grade_dir, f"{view}.sdc"))
            model = os.path.join(grade_dir, f"{view}.lib")
            spef = os.path.join(views, f"{view_name}_{corner}.spef")
            for path in (model, spef):
                if not os.path.isfile(path):
                    raise InputError(f"no file {path}")
            library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', read(model), re.M)
            judge(library and library.group(1) == view, f"{view}.lib holds library "
                  f"{library.group(1) if library else 'none'}, the view's own")
            view_commands = [command for command in commands(sdc) if not command.startswith("set_driving_cell")]
            clocks = set(re.findall(r"create_clock .*\[get_ports \{?([^\]\}]+)\}?\]", "\n".join(view_commands)))
            data_ports = [name for name, _ in ports if name not in clocks]
            files = {name: os.path.join(work, f"{view}.{name}") for name in ("view.sdc", "top.sdc", "ports")}
            with open(files["view.sdc"], "w") as target:
                target.write("\n".join(view_commands) + "\n")
            top, jobs[(mode, corner, "inner")] = top_constraints(view_commands)
            with open(files["top.sdc"], "w") as target:
                target.write(top)
            with open(files["ports"], "w") as target:
                target.write("\n".join(data_ports) + "\n")
            jobs[(mode, corner, "flat")] = pool.submit(
                timer.run, "port_timing.tcl", os.path.join(work, f"{view}.flat.log"),
                {"SIDE": "flat", "CORNER": corner, "SDC": files["view.sdc"], "PORTS": files["ports"],
                 "NETLIST": netlist_file, "SPEF": spef})
            jobs[(mode, corner, "model")] = pool.submit(
                timer.run, "port_timing.tcl", os.path.join(work, f"{view}.model.log"),
                {"SIDE": "model", "CORNER": corner, "SDC": files["top.sdc"], "PORTS": files["ports"],
                 "MODEL": model, "WRAPPER": os.path.join(work, "orx_chip.v")})
            jobs[(mode, corner, "exceptions")] = [command for command in view_commands
                                                  if command.split()[0] in EXCEPTIONS
                                                  and re.search(r"\s-(through|to)\b", command)]

        summary = []
        left_out = {}
        for mode, corner in chosen:
            view = f"{view_name}_{grade}_{mode}_{corner}"
            flat, model = jobs[(mode, corner, "flat")].result(), jobs[(mode, corner, "model")].result()
            judge(not model.alarms, f"{view}: the top read the view without a warning"
                  + (f", but gave {len(model.alarms)}: {model.alarms[:3]}" if model.alarms else ""))
            flat_slack, model_slack = slacks(flat), slacks(model)
            differences = []
            misses = []
            for name in sorted(flat_slack):
                for index, side in enumerate(("setup", "hold")):
                    own, theirs = model_slack.get(name, (None, None))[index], flat_slack[name][index]
                    if own is None and theirs is None:
                        continue
                    if own is None or theirs is None:
                        misses.append(f"{name} {side}: view {own}, flat {theirs}")
                        continue
                    differences.append((own - theirs, f"{name} {side}"))
                    if own - theirs > OPTIMISM_PS or theirs - own > PESSIMISM_PS:
                        misses.append(f"{name} {side}: view {own:+.2f}, flat {theirs:+.2f} ps")
            differences.sort()
            timed = sum(1 for name in flat_slack for value in flat_slack[name] if value is not None)
            judge(not misses, f"{view}: {timed} port paths agree, view at most {OPTIMISM_PS} ps above "
                  f"and {PESSIMISM_PS} ps below flat slack"
                  + (f", but {len(misses)} do not: {misses[:4]}" if misses else ""))
            summary.append((view, timed, differences[0] if differences else None,
                            differences[-1] if differences else None))

            for line in read(os.path.join(grade_dir, f"{view}.notes")).splitlines():
                print(f"model_check: {view}: the view's writer says: {line.strip()}")
            for command in jobs[(mode, corner, "exceptions")]:
                left_out.setdefault(command, []).append(view)
            print(f"model_check: {view}: {len(jobs[(mode, corner, 'inner')])} commands on the block's inner pins "
                  f"and clocks stay with the block")

    print(f"model_check: exceptions with -through or -to, which the views leave out ({len(left_out)}):")
    for command, names in left_out.items():
        print(f"model_check:   {command}")
        print(f"model_check:       in {', '.join(names)}")
    print("model_check: view minus flat slack (ps), the most pessimistic and the most optimistic port path:")
    for view, timed, lowest, highest in summary:
        cells = [f"{found[0]:+7.2f} {found[1]}" if found else "none" for found in (lowest, highest)]
        print(f"model_check:   {view:26s} {timed:4d} paths   {cells[0]:28s} {cells[1]}")
    if MISSES:
        print(f"model_check: {len(MISSES)} misses")
        return 1
    print(f"model_check: every port path of every view agrees with flat timing, at most {OPTIMISM_PS} ps "
          f"optimistic and {PESSIMISM_PS} ps pessimistic")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, timer.TimerError) as error:
        print(f"model_check: cannot check: {error}")
        sys.exit(2)
