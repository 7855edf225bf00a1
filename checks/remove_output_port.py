#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with an output port of the top made an internal wire.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"{args.netlist}: module {args.top} has no end")

    ports = [name.strip() for name in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"{args.netlist}: {args.top} has no port {args.port}")
    kept = ", ".join(name for name in ports if name != args.port)
    new_header = header.group(0).replace(header.group(1), kept)

    # The port's drivers keep driving the wire, so no other logic changes
    body = text[header.end():body_end]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(args.port) + r"\s*;",
                             re.M)
    body, count = declaration.subn(r"\1wire\2" + args.port + ";", body)
    if count != 1:
        sys.exit(f"{args.netlist}: found {count} output declarations of {args.port}, expected 1")

    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[body_end:])
    print(f"{args.output}: {args.port} of {args.top} is an internal wire")


if __name__ == "__main__":
    main()
