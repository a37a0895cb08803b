#!/usr/bin/env python3
"""Write the buffers and inverters on each port path of a routed tile.

    release_port_paths.py TILE.def OUT.tsv

An input port's path runs from its pin through buffers to the first
other cells (its terminals); an output port's from the first cell that is
no buffer or inverter through buffers and inverters to its pin. OUT gets,
for each port with such cells:

    port  NAME  input|output  PARITY  TERMINAL...   terminals as INST/PIN
    cell  PORT  NAME  MASTER  X  Y  ORIENT  IN_NET  OUT_NET

PARITY is the count of inverters on the path, mod 2. Nets keep the DEF's
names; the port's own net is named after the port. Release 1.3's tile
builds these cells again on its port paths (flow/mpic_tile_1_3/setup.tcl).
"""
import re
import sys


def read_def(path):
    places = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                found = re.match(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
                if found:
                    name, master, x, y, orient = found.groups()
                    places[name.replace("\\", "")] = (master, x, y, orient)
            elif section == "nets":
                if stripped.startswith("- "):
                    statement = [stripped]
                elif statement:
                    statement.append(stripped)
                if statement and ("+" in stripped.split("(")[-1] or stripped.endswith(";")):
                    head = " ".join(statement).split(" + ")[0]
                    name = head.split()[1].replace("\\", "")
                    nets[name] = [(inst.replace("\\", ""), pin)
                                  for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    statement = []
    return places, nets


def is_repeater(master):
    return master.startswith("BUF") or master.startswith("INV")


def main(def_path, out_path):
    places, nets = read_def(def_path)
    net_of = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = name
    lines = []
    counts = {"input": 0, "output": 0}
    for net, pins in sorted(nets.items()):
        for owner, port in pins:
            if owner != "PIN" or port == "clk":
                continue
            loads = [(i, p) for i, p in pins if i != "PIN"]
            drivers = [(i, p) for i, p in loads if p in ("Y", "QN", "Q", "CON", "SN", "GCLK")]
            cells = []
            if not drivers:
                # an input: walk the buffers from the pin to the terminals
                direction = "input"
                terminals = []
                parity = 0
                queue = [net]
                while queue:
                    current = queue.pop(0)
                    for inst, pin in nets[current]:
                        if inst == "PIN" or (pin == "Y" and any(inst == cell[0] for cell in cells)):
                            continue
                        master = places.get(inst, ("",))[0]
                        if pin == "A" and master.startswith("BUF"):
                            out = net_of[(inst, "Y")]
                            cells.append((inst, current, out))
                            queue.append(out)
                        else:
                            terminals.append(f"{inst}/{pin}")
            else:
                # an output: walk back through buffers and inverters
                direction = "output"
                parity = 0
                current = net
                while True:
                    driver = [(i, p) for i, p in nets[current] if i != "PIN" and p in ("Y", "QN", "Q", "CON", "SN")]
                    if len(driver) != 1:
                        sys.exit(f"{port}: {len(driver)} drivers on net {current}")
                    inst, pin = driver[0]
                    master = places.get(inst, ("",))[0]
                    others = [(i, p) for i, p in nets[current] if (i, p) != (inst, pin) and i != "PIN"]
                    if pin == "Y" and is_repeater(master) and (current == net and not others or current != net and len(others) == 1):
                        source = net_of[(inst, "A")]
                        cells.append((inst, source, current))
                        parity ^= 1 if master.startswith("INV") else 0
                        current = source
                    else:
                        terminals = [f"{inst}/{pin}"]
                        break
            if not cells:
                continue
            counts[direction] += 1
            lines.append("\t".join(["port", port, direction, str(parity)] + terminals))
            for inst, source, target in cells:
                master, x, y, orient = places[inst]
                source = port if source == net else source
                target = port if target == net else target
                lines.append("\t".join(["cell", port, inst, master, x, y, orient, source, target]))
    with open(out_path, "w") as out:
        out.write(f"# buffers and inverters on the port paths of {def_path}\n")
        out.write("# Generated by scripts/release_port_paths.py (make tile-1-3-constraints); do not edit.\n")
        out.write("\n".join(lines) + "\n")
    print(f"{out_path}: {counts['input']} input and {counts['output']} output port paths")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
