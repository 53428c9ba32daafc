#!/usr/bin/env python3
"""usage: metal_change.py splice START.def ROUTED.def MOVES.txt FINAL.def
       metal_change.py compare START.def FINAL.def MOVES.txt
       metal_change.py rerouted REPORT.json MOVES.txt

splice takes the entries of the moved nets from the routed session's DEF into a copy of the
start DEF. compare fails unless the two DEFs differ only in the NETS entries of the moved
nets, each only by its move and its wires, and of the parked nets of free outputs, each
only by its move. rerouted fails unless the sign-off report's frozen check counts exactly
the routed moves as rerouted.
"""

import json
import sys


class SpliceError(Exception):
    pass


def plain(name):
    """The session prints names without the DEF's escapes."""
    return name.replace("\\", "")


def read_def(path):
    """Head up to the NETS line, net names in order, entries by name, and the tail."""
    with open(path) as handle:
        text = handle.read()
    if text.count("\nNETS ") != 1 or text.count("\nEND NETS") != 1:
        raise SpliceError(f"{path}: no single NETS section")
    body_start = text.index("\n", text.index("\nNETS ") + 1) + 1
    body_end = text.index("\nEND NETS") + 1
    if body_end < body_start:
        raise SpliceError(f"{path}: no single NETS section")
    body = text[body_start:body_end]
    if body and not body.startswith("    - "):
        raise SpliceError(f"{path}: text ahead of the first net: {body.splitlines()[0].strip()}")
    chunks = ("\n" + body).split("\n    - ")[1:]
    names = []
    entries = {}
    for index, chunk in enumerate(chunks):
        name = plain(chunk.split(None, 1)[0])
        if name in entries:
            raise SpliceError(f"{path}: net {name} appears twice")
        names.append(name)
        entries[name] = "    - " + chunk + ("\n" if index < len(chunks) - 1 else "")
    if "".join(entries[name] for name in names) != body:
        raise SpliceError(f"{path}: the NETS section does not split into entries")
    return text[:body_start], names, entries, text[body_end:]


def connections(entry):
    """The (instance, pin) pairs that an entry lists ahead of its first option."""
    words = entry.split()
    pairs = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise SpliceError(f"unreadable connection in: {entry.splitlines()[0]}")
        pairs.append((plain(words[index + 1]), words[index + 2]))
        index += 4
    if index >= len(words) or words[index] not in ("+", ";"):
        raise SpliceError(f"unreadable connections in: {entry.splitlines()[0]}")
    return pairs


def read_moves(path):
    moves = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6 or words[5] not in ("routed", "parked"):
                raise SpliceError(f"{path}: expected net from_cell from_pin to_cell to_pin routed|parked: {line.strip()}")
            moves.append((plain(words[0]), (plain(words[1]), words[2]), (plain(words[3]), words[4]), words[5]))
    if not moves:
        raise SpliceError(f"{path}: no moves")
    return moves


def check_move(start_entry, entry, source, target, net, kind):
    expected = [pair for pair in connections(start_entry) if pair != source]
    if len(expected) == len(connections(start_entry)):
        raise SpliceError(f"{net}: {' '.join(source)} is not on the net in the start DEF")
    expected.append(target)
    if sorted(connections(entry)) != sorted(expected):
        raise SpliceError(f"{net}: connections {connections(entry)} are not the start's with "
                          f"{' '.join(source)} moved to {' '.join(target)}")
    if kind == "routed" and "+ ROUTED" not in entry:
        raise SpliceError(f"{net}: no routed wires")
    if kind == "parked" and ("+ ROUTED" in entry or "+ ROUTED" in start_entry):
        raise SpliceError(f"{net}: a parked net has wires")


def splice(start, routed_path, moves_path, final_path):
    head, names, entries, tail = start
    entries = dict(entries)
    routed = read_def(routed_path)[2]
    for net, source, target, kind in read_moves(moves_path):
        if net not in entries or net not in routed:
            raise SpliceError(f"{net}: missing from the start or the routed DEF")
        check_move(entries[net], routed[net], source, target, net, kind)
        entries[net] = routed[net]
    with open(final_path, "w") as handle:
        handle.write(head)
        for name in names:
            handle.write(entries[name])
        handle.write(tail)


def compare(start, final_path, moves_path):
    start_head, start_names, start_entries, start_tail = start
    final_head, final_names, final_entries, final_tail = read_def(final_path)
    if start_head != final_head:
        raise SpliceError("the DEFs differ ahead of the NETS section (components, pins, fill or special nets)")
    if start_tail != final_tail:
        raise SpliceError("the DEFs differ after the NETS section")
    if start_names != final_names:
        raise SpliceError("the DEFs list different nets or list them in another order")
    moves = {net: (source, target, kind) for net, source, target, kind in read_moves(moves_path)}
    changed = [name for name in start_names if start_entries[name] != final_entries[name]]
    unexpected = [name for name in changed if name not in moves]
    if unexpected:
        raise SpliceError(f"{len(unexpected)} nets changed that were not moved: {' '.join(unexpected[:20])}")
    for net, (source, target, kind) in moves.items():
        if net not in changed:
            raise SpliceError(f"{net}: moved, but its entry is unchanged")
        check_move(start_entries[net], final_entries[net], source, target, net, kind)
    routed = [name for name in changed if moves[name][2] == "routed"]
    parked = [name for name in changed if moves[name][2] == "parked"]
    print(f"metal change: {len(changed)} of {len(start_names)} net entries differ, routed {' '.join(routed)}"
          f"{', parked ' + ' '.join(parked) if parked else ''}; all else is byte for byte the start's")


def rerouted(report_path, moves_path):
    moved = len([move for move in read_moves(moves_path) if move[3] == "routed"])
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        frozen = report["checks"]["frozen"]
        figures = {name: figure["value"] for name, figure in frozen["figures"].items()}
        count = figures["nets_rerouted"]
    except (ValueError, KeyError, TypeError) as error:
        raise SpliceError(f"{report_path}: no nets_rerouted figure of the frozen check ({error!r})")
    listed = ", ".join(f"{name} {value}" for name, value in figures.items())
    if count != moved:
        raise SpliceError(f"the frozen check counts {count} nets rerouted, the change moved {moved} ({listed})")
    print(f"PASS metal change: the frozen check counts {count} nets rerouted, the nets moved ({listed})")


def main(args):
    try:
        if len(args) == 5 and args[0] == "splice":
            start = read_def(args[1])
            splice(start, *args[2:])
            compare(start, args[4], args[3])
        elif len(args) == 4 and args[0] == "compare":
            compare(read_def(args[1]), *args[2:])
        elif len(args) == 3 and args[0] == "rerouted":
            rerouted(*args[1:])
        else:
            print(__doc__.strip(), file=sys.stderr)
            return 2
    except (SpliceError, OSError) as error:
        print(f"FAIL metal change: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
