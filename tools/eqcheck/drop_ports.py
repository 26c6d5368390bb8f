#!/usr/bin/env python3
"""Netlist copy without some outputs of its top"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a gate netlist and turn outputs of its top into plain wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--rename", help="file of 'instance register' lines: instances that implement a register "
                        "of the reference, given that register's name in the copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # Find the top's header and body
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {arguments.top} in {arguments.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"drop_ports: module {arguments.top} has no end")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]

    # Declare each port as a wire, so that its driver stays connected
    for port in arguments.port:
        if port not in names:
            sys.exit(f"drop_ports: {arguments.top} has no port {port}")
        declaration = re.compile(r"^(\s*)output\b([^;]*?)(?<![\w\\])" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared as a lone output of {arguments.top}")

    # Name the instances after the registers they implement, so that the
    # proof pairs them by name. A name changes no function.
    if arguments.rename:
        for number, line in enumerate(open(arguments.rename), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                sys.exit(f"drop_ports: {arguments.rename}:{number}: not 'instance register'")
            instance, register = words
            pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(instance) + r"(\s*\()", re.M)
            body, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2).lstrip()}", body)
            if count != 1:
                sys.exit(f"drop_ports: {instance} is not one instance of {arguments.top}")
            print(f"drop_ports: {instance} is named {register} in the copy")

    # Take the ports off the header
    kept = ", ".join(name for name in names if name not in arguments.port)
    text = text[:header.start(1)] + kept + text[header.end(1):header.end()] + body + text[end:]

    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"drop_ports: wrote {arguments.output} without {', '.join(arguments.port)}")


if __name__ == "__main__":
    main()
