"""Timing sessions of the hand-off checks and the facts that they write"""

import math
import os
import shlex
import subprocess

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")

PORT_FIELDS = [
    "setup_rise", "setup_fall", "hold_rise", "hold_fall",
    "late_rise", "late_fall", "early_rise", "early_fall",
    "slew_rise", "slew_fall",
]


class FactsError(Exception):
    pass


def run_sessions(pnr, sessions, label):
    """Run the facts job once for each session, two at a time"""
    for start in range(0, len(sessions), 2):
        running = []
        for session in sessions[start:start + 2]:
            env = dict(os.environ)
            env.update(session["env"])
            env["HANDOFF_OUT"] = session["out"]
            log = open(session["out"] + ".log", "w")
            command = shlex.split(pnr) + [SCRIPT]
            running.append((subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT),
                            session, log))
        for process, session, log in running:
            status = process.wait()
            log.close()
            if status != 0:
                raise FactsError(f"{label}: the session for {session['out']} ended with {status}, "
                                 f"see {session['out']}.log")
            print(f"{label}: {session['name']} done")


def number(text):
    if text in ("INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    return float(text)


def read_facts(path):
    """Read what the facts job wrote; any line it can't read is an error"""
    if not os.path.exists(path):
        raise FactsError(f"{path} is missing")
    facts = {"worst": {}, "port": {}, "bare": {}, "limit": {}, "unconstrained": [], "unread": [],
             "latency": {}}
    for line_number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        kind = words[0]
        try:
            if kind == "worst" and len(words) == 3:
                facts["worst"][words[1]] = number(words[2])
            elif kind in ("port", "bare") and len(words) == 3 + len(PORT_FIELDS):
                values = dict(zip(PORT_FIELDS, map(number, words[3:])))
                facts[kind][words[1]] = {"direction": words[2], **values}
            elif kind == "limit" and len(words) == 6:
                facts["limit"][(words[1], words[2])] = tuple(map(number, words[3:]))
            elif kind in ("unconstrained", "unread") and len(words) == 2:
                facts[kind].append(words[1])
            elif kind == "latency" and len(words) == 4:
                facts["latency"][words[1]] = (number(words[2]), number(words[3]))
            else:
                raise ValueError
        except ValueError:
            raise FactsError(f"{path} line {line_number} can't be read: {line.strip()}")
    for part in ("worst", "port", "bare", "latency"):
        if not facts[part]:
            raise FactsError(f"{path} has no {part} lines")
    return facts


def differ(first, second, tolerance):
    """Whether two figures differ by more than the tolerance; two infinite
    figures of one sign are the same"""
    if math.isinf(first) or math.isinf(second):
        return first != second
    return abs(first - second) > tolerance

def add_session_arguments(parser):
    """Options of the routed block's timing sessions, shared by the checks"""
    parser.add_argument("--pnr", required=True, help="command that runs a timing script")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corner", required=True)
