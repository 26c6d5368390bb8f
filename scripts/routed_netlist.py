"""Cells of a routed Verilog netlist"""

import collections
import re

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL)|fake\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")

# Output pins of the kit's cells and of the two macros
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def read_cells(path):
    """Each kit cell and macro instance's master and connected pins, by name"""
    cells = {}
    for match in CELL.finditer(open(path).read()):
        master, name, body = match.groups()
        pins = {}
        for pin in PIN.finditer(body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def is_output(master, pin):
    if master.startswith("fake"):
        return pin.startswith(("rdata_out", "rd_out"))
    return pin in OUTPUTS


def connections(cells):
    """Each net's driving cell, and each net's loads as (cell, pin) pairs"""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return drivers, loads
