#!/usr/bin/env python3
"""Per-net totals of a SPEF file: total, ground and coupling capacitance (fF), resistance (ohms), pins."""

import argparse
import sys

CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


def value(text, where):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{where}: {text!r} is not a number") from None


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = None
    net = None
    with open(path, errors="replace") as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            where = f"{path}:{number}"

            # Header
            if net is None:
                if key == "*C_UNIT":
                    unit = words[2].upper() if len(words) > 2 else ""
                    if unit not in CAP_UNITS:
                        raise SpefError(f"{where}: capacitance unit {line.strip()!r} is not known")
                    cap_scale = value(words[1], where) * CAP_UNITS[unit]
                elif key == "*R_UNIT":
                    unit = words[2].upper() if len(words) > 2 else ""
                    if unit not in RES_UNITS:
                        raise SpefError(f"{where}: resistance unit {line.strip()!r} is not known")
                    res_scale = value(words[1], where) * RES_UNITS[unit]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    section = "other"
                elif key == "*D_NET":
                    pass
                elif section == "map" and key.startswith("*") and len(words) == 2:
                    names[key] = plain(words[1])
                    continue
                elif key == "*R_NET":
                    raise SpefError(f"{where}: reduced nets (*R_NET) are not read")
                if key != "*D_NET":
                    continue

            # Nets
            if key == "*D_NET":
                if net is not None:
                    raise SpefError(f"{where}: *D_NET inside the net {net}")
                if cap_scale is None or res_scale is None:
                    raise SpefError(f"{where}: *D_NET before *C_UNIT and *R_UNIT")
                if len(words) != 3:
                    raise SpefError(f"{where}: cannot read {line.strip()!r}")
                net = names.get(words[1], plain(words[1]))
                if net in nets:
                    raise SpefError(f"{where}: net {net} given twice")
                nets[net] = {"total": value(words[2], where) * cap_scale, "ground": 0.0, "coupling": 0.0,
                             "res": 0.0, "resistors": 0, "pins": 0}
                section = None
                continue
            if net is None:
                raise SpefError(f"{where}: cannot read {line.strip()!r} outside a net")
            if key == "*END":
                net = None
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key in ("*P", "*I"):
                if section != "*CONN":
                    raise SpefError(f"{where}: {key} outside *CONN")
                nets[net]["pins"] += 1
            elif key in ("*N", "*C", "*L", "*D", "*S"):
                if section != "*CONN":
                    raise SpefError(f"{where}: {key} outside *CONN")
            elif key == "*INDUC":
                section = key
            elif key.isdigit() and section == "*CAP":
                if len(words) == 3:
                    nets[net]["ground"] += value(words[2], where) * cap_scale
                elif len(words) == 4:
                    nets[net]["coupling"] += value(words[3], where) * cap_scale
                else:
                    raise SpefError(f"{where}: cannot read capacitor {line.strip()!r}")
            elif key.isdigit() and section == "*RES":
                if len(words) != 4:
                    raise SpefError(f"{where}: cannot read resistor {line.strip()!r}")
                nets[net]["res"] += value(words[3], where) * res_scale
                nets[net]["resistors"] += 1
            elif key.isdigit() and section == "*INDUC":
                pass
            else:
                raise SpefError(f"{where}: cannot read {line.strip()!r}")
    if net is not None:
        raise SpefError(f"{path}: the file ends inside the net {net}")
    if not nets:
        raise SpefError(f"{path}: no *D_NET section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output", help="tab-separated: net, total, ground, coupling (fF), resistance (ohm), resistors, pins")
    arguments = parser.parse_args()
    try:
        nets = read_spef(arguments.spef)
    except (OSError, SpefError, ValueError, IndexError) as error:
        print(f"spef_nets: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write(f"# generated by scripts/spef_nets.py from {arguments.spef}\n")
        for name, net in nets.items():
            output.write(f"{name}\t{net['total']:.6g}\t{net['ground']:.6g}\t{net['coupling']:.6g}\t"
                         f"{net['res']:.6g}\t{net['resistors']}\t{net['pins']}\n")
    print(f"spef_nets: {len(nets)} nets of {arguments.spef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
