#!/usr/bin/env python3
"""Applies a scan case (tests/cases/scan_*.txt) to a flat netlist in place.

A line "bypass CHAIN POSITION" joins the scan input of flip-flop POSITION (from 1) of chain CHAIN straight to the
next flip-flop's scan input, so that the chain is one flip-flop shorter than its stitch.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def read(text):
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match.span())
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return instances, loads


def next_scan_input(net, instances, loads):
    # follow buffers and inverters from a net to the scan input that it feeds
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if cell.startswith("SDF") and pin == "SI":
                return name
            if cell.startswith(("BUF", "INV", "HB")) and pin == "A":
                out = instances[name][1].get("Y")
                if out and out not in seen:
                    frontier.append(out)
    return None


def chain(index, instances, loads):
    flops = []
    name = next_scan_input(f"scan_in[{index}]", instances, loads)
    while name is not None and name not in flops:
        flops.append(name)
        name = next_scan_input(instances[name][1]["QN"], instances, loads)
    return flops


def main():
    case, netlist = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    for line in open(case):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "bypass":
            sys.exit(f"{case}: unknown command {words[0]}")
        instances, loads = read(text)
        flops = chain(int(words[1]), instances, loads)
        position = int(words[2])
        if position < 1 or position >= len(flops):
            sys.exit(f"{case}: chain {words[1]} has {len(flops)} flip-flops, none to bypass at {position}")
        bypassed = flops[position - 1]
        following = flops[position]
        source = instances[bypassed][1]["SI"]
        cell, pins, (start, end) = instances[following]
        block = text[start:end]
        joined = f".SI({source} )" if source.startswith("\\") else f".SI({source})"
        block = re.sub(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)", lambda match: joined, block)
        text = text[:start] + block + text[end:]
        print(f"scan case: chain {words[1]} of {len(flops)} flip-flops, {bypassed.strip()} bypassed, "
              f"{following.strip()} now shifts from {source}")
    open(netlist, "w").write(text)


main()
