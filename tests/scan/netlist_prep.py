#!/usr/bin/env python3
import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^ ([A-Za-z]\w*) (\\\S+ |\S+) *\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+ |[^()\s]+)\s*\)")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP\w*)_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\n", re.M | re.S)
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
DECLARED = re.compile(r"^ (?:wire|input|output)(?: \[\d+:\d+\])? (\\\S+|\S+?) ?;$", re.M)
CHAIN_COUNT = 16


def fail(message):
    print(f"netlist_prep: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(text):
    return text.strip()


# PARSE
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances.append((cell, name.strip(), pins, match.span()))
    if not instances:
        fail(f"no instances found in {path}")
    return text, instances


# LOGICAL NETLIST
# Fill, taps and decaps have no function and no model for every flavour, so they are left out.
# The layout names some inserted buffers after the net they drive, which one namespace of a
# module forbids, so such an instance gets a suffix.
def write_logical(text, instances, path):
    nets = set(DECLARED.findall(text))
    pieces = []
    position = 0
    removed = 0
    renamed = 0
    for cell, name, _, (start, end) in instances:
        if PHYSICAL.match(cell):
            pieces.append(text[position:start])
            position = end + 1
            removed += 1
        elif name in nets:
            pieces.append(text[position:start])
            statement = text[start:end]
            pieces.append(statement.replace(f" {cell} {name} ", f" {cell} {name}_cell ", 1))
            position = end
            renamed += 1
    pieces.append(text[position:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    return removed, renamed


# CELL MODELS
# The kit ships RVT models only. LVT and SLVT cells have the same function, so each RVT module
# is copied under the other two names. Primitives stay once.
def write_models(model_dir, path):
    files = sorted(f for f in os.listdir(model_dir) if re.match(r"asap7sc7p5t_\w+\.v$", f))
    if not files:
        fail(f"no cell models in {model_dir}")
    with open(path, "w") as out:
        for name in files:
            with open(os.path.join(model_dir, name)) as handle:
                source = handle.read()
            out.write(source)
            out.write("\n")
            for flavour in ("L", "SL"):
                for match in MODULE.finditer(source):
                    body = match.group(0)
                    out.write("`celldefine\n")
                    out.write(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}", 1))
                    out.write("`endcelldefine\n")


# SCAN CHAINS
# A chain runs from scan_in[i] through buffers and inverters to the SI pin of a scan flop, from its
# QN to the next SI, and last to scan_out[i]. Every hop must reach exactly one scan endpoint.
def trace_chains(instances):
    loads = {}
    for index, (cell, name, pins, _) in enumerate(instances):
        if SCAN_FLOP.match(cell):
            if "SI" in pins:
                loads.setdefault(pins["SI"], []).append((index, "SI"))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if "A" in pins:
                loads.setdefault(pins["A"], []).append((index, "A"))
    scan_flops = sum(1 for cell, _, _, _ in instances if SCAN_FLOP.match(cell))

    def next_hop(net, chain):
        endpoints = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == f"scan_out[{chain}]":
                endpoints.append(("port", current, inverted))
            for index, pin in loads.get(current, []):
                cell, name, pins, _ = instances[index]
                if pin == "SI":
                    endpoints.append(("flop", index, inverted))
                elif "Y" in pins:
                    pending.append((pins["Y"], inverted ^ bool(INVERTER.match(cell))))
        return endpoints

    chains = []
    on_chain = set()
    for chain in range(CHAIN_COUNT):
        net = f"scan_in[{chain}]"
        inverted = 0
        length = 0
        while True:
            endpoints = next_hop(net, chain)
            if len(endpoints) != 1:
                where = f"after flop {length}" if length else "at the input"
                found = ", ".join(str(e[1]) if e[0] == "port" else instances[e[1]][1] for e in endpoints)
                fail(f"chain {chain} {where} (net {net}) reaches {len(endpoints)} scan endpoints: {found or 'none'}")
            kind, target, hop_inverted = endpoints[0]
            inverted ^= hop_inverted
            if kind == "port":
                break
            if target in on_chain:
                fail(f"chain {chain} meets flop {instances[target][1]} a second time")
            on_chain.add(target)
            length += 1
            inverted ^= 1
            net = instances[target][2].get("QN")
            if net is None:
                fail(f"chain {chain}: flop {instances[target][1]} has no QN net")
        if length == 0:
            fail(f"chain {chain} holds no flop")
        chains.append((length, inverted))
    if len(on_chain) != scan_flops:
        fail(f"{len(on_chain)} of {scan_flops} scan flops are on the chains")
    return chains, scan_flops


def write_chain_header(chains, path):
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join(f"1'b{inverted}" for _, inverted in chains)
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--chains", action="store_true", help="trace the scan chains")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    os.makedirs(args.out, exist_ok=True)
    text, instances = read_netlist(args.netlist)
    removed, renamed = write_logical(text, instances, os.path.join(args.out, "netlist.v"))
    write_models(args.models, os.path.join(args.out, "cells.v"))
    print(f"netlist_prep: {len(instances) - removed} cells kept, {removed} physical cells left out, "
          f"{renamed} renamed")

    if args.chains:
        chains, scan_flops = trace_chains(instances)
        write_chain_header(chains, os.path.join(args.out, "chains.svh"))
        for chain, (length, inverted) in enumerate(chains):
            polarity = "inverted" if inverted else "true"
            print(f"netlist_prep: chain {chain:2d} {length:5d} flops, output {polarity}")
        print(f"netlist_prep: {scan_flops} scan flops, all on the {len(chains)} chains")


if __name__ == "__main__":
    main()
