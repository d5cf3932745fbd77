#!/usr/bin/env python3
"""Scan chain lengths of a stitched netlist"""

import argparse
import re
import sys

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_module(path, name):
    """Return the port directions, instances and assignments of one module"""
    stream = list(tokens(open(path).read()))
    position = 0
    while position < len(stream) and not (stream[position] == "module" and stream[position + 1] == name):
        position += 1
    if position == len(stream):
        sys.exit(f"scan_chains: module {name} not found in {path}")
    outputs = set()
    instances = []
    assigns = {}

    # Read a net, a bit of a vector, or a concatenation
    def net_list(at):
        if stream[at] == "{":
            nets = []
            at += 1
            while stream[at] != "}":
                if stream[at] != ",":
                    bit, at = net_list(at)
                    nets += bit
                else:
                    at += 1
            return nets, at + 1
        if stream[at + 1:at + 2] == ["["] and stream[at + 3] == "]":
            return [f"{stream[at]}[{stream[at + 2]}]"], at + 4
        return [stream[at]], at + 1

    while stream[position] != ";":
        position += 1
    position += 1
    while stream[position] != "endmodule":
        word = stream[position]
        if word in ("input", "output", "inout", "wire"):
            width = None
            at = position + 1
            if stream[at] == "[":
                width = (int(stream[at + 1]), int(stream[at + 3]))
                at += 5
            while stream[at] != ";":
                if stream[at] != "," and word == "output":
                    if width:
                        outputs.update(f"{stream[at]}[{bit}]" for bit in range(min(width), max(width) + 1))
                    else:
                        outputs.add(stream[at])
                at += 1
            position = at + 1
        elif word == "assign":
            left, at = net_list(position + 1)
            right, at = net_list(at + 1)
            for target, source in zip(left, right):
                assigns[target] = source
            position = at + 1
        else:
            cell = word
            instance = stream[position + 1]
            at = position + 3
            pins = {}
            while stream[at] != ")":
                if stream[at] == ".":
                    pin = stream[at + 1]
                    if stream[at + 3] == ")":
                        nets = []
                        at += 4
                    else:
                        nets, at = net_list(at + 3)
                        at += 1
                    width = len(nets)
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]" if width > 1 else pin] = net
                else:
                    at += 1
            instances.append((cell, instance, pins))
            position = at + 2
    return outputs, instances, assigns


def trace(path, module, chains, block, block_lengths):
    outputs, instances, assigns = read_module(path, module)
    loads = {}
    for cell, instance, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, instance, pin, pins))
    for target, source in assigns.items():
        loads.setdefault(source, []).append(("assign", target, "", {}))

    # Follow a net through buffers to the next scan element
    def next_element(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net, None, None))
            for cell, instance, pin, pins in loads.get(net, []):
                if cell == "assign":
                    pending.append(instance)
                elif cell.startswith(BUFFERS) and pin == "A":
                    pending.append(pins["X"])
                elif pin == "SCD":
                    found.append(("flop", instance, pins.get("Q"), None))
                elif cell == block and pin.startswith("scan_in["):
                    found.append(("block", instance, pins[pin.replace("scan_in", "scan_out")], int(pin[8:-1])))
        return found

    lengths = []
    own_flops = 0
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        path_text = []
        last = ""
        while True:
            found = next_element(net)
            if len(found) != 1:
                sys.exit(f"scan_chains: chain {chain} reaches {len(found)} elements after {length} flops "
                         f"from {net}: {[item[1] for item in found]}")
            kind, name, net, block_chain = found[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    sys.exit(f"scan_chains: chain {chain} ends on {name}")
                break
            if net is None:
                sys.exit(f"scan_chains: flop {name} of chain {chain} has no Q")
            last = name
            if kind == "block":
                if block_chain != chain:
                    sys.exit(f"scan_chains: chain {chain} enters {name} at scan_in[{block_chain}]")
                length += block_lengths[block_chain]
                path_text.append(f"{name} ({block_lengths[block_chain]})")
            else:
                length += 1
                own_flops += 1
        lengths.append(length)
        through = f" through {', '.join(path_text)}," if path_text else ""
        print(f"scan_chains: chain {chain}: {length} flops,{through} last {last}")
    # Every scan flop must sit on a chain, but the spare flops, whose scan input a tie cell holds
    tied = {net for cell, instance, pins in instances if cell.startswith(TIES) for net in pins.values()}
    spares = sum(1 for cell, instance, pins in instances
                 if "SCD" in pins and instance.startswith("spare_") and pins["SCD"] in tied)
    scan_flops = sum(1 for cell, instance, pins in instances if "SCD" in pins) - spares
    print(f"scan_chains: {own_flops} of {scan_flops} scan flops of {module} on the chains, "
          f"{spares} spare flops with their scan inputs tied")
    if own_flops != scan_flops:
        sys.exit(f"scan_chains: {scan_flops - own_flops} scan flops are on no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("chains", type=int)
    parser.add_argument("--block", default="tone_engine")
    parser.add_argument("--block-lengths", default="")
    arguments = parser.parse_args()
    block_lengths = [int(value) for value in arguments.block_lengths.split(",") if value]
    lengths = trace(arguments.netlist, arguments.module, arguments.chains, arguments.block, block_lengths)
    print("LENGTHS " + ",".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
