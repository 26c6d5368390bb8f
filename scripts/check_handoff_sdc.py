#!/usr/bin/env python3
"""Hand-off constraints against the project's"""

import argparse
import math
import os
import sys

from timing_facts import FactsError, PORT_FIELDS, add_session_arguments, differ, read_facts, run_sessions

failures = []


def report(name, ok, detail):
    print(f"check_handoff_sdc: {'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def compare_ports(project, handoff, tolerance):
    """Worst difference of each port figure, and the ports beyond the tolerance"""
    worst = {}
    beyond = []
    for port, figures in project.items():
        other = handoff.get(port)
        if other is None:
            beyond.append(f"{port} missing")
            continue
        for field in PORT_FIELDS[:8]:
            first, second = figures[field], other[field]
            if differ(first, second, tolerance):
                beyond.append(f"{port} {field} {first:.2f} against {second:.2f}")
            elif not math.isinf(first) and abs(first - second) > worst.get(field, (0, ""))[0]:
                worst[field] = (abs(first - second), port)
    beyond += [f"{port} not in the project's session" for port in handoff if port not in project]
    return worst, beyond


def compare_limits(project, handoff):
    """Ports whose transition or load limit differs between the sessions"""
    differing = []
    for key in sorted(set(project) | set(handoff)):
        port, kind = key
        if key not in handoff:
            differing.append(f"{port} {kind} limit missing")
        elif key not in project:
            differing.append(f"{port} {kind} limit not in the project's session")
        elif abs(project[key][0] - handoff[key][0]) > 0.005:
            differing.append(f"{port} {kind} limit {handoff[key][0]:.2f} against {project[key][0]:.2f}")
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_session_arguments(parser)
    parser.add_argument("--project", required=True, help="the project's constraints of the mode")
    parser.add_argument("--handoff", required=True, help="the hand-off constraints of the mode")
    parser.add_argument("--work", required=True, help="folder for the sessions' facts and logs")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    label = "check_handoff_sdc"
    print(f"{label}: {args.handoff} against {args.project} at {args.corner}, tolerance {args.tolerance} ps")
    common = {
        "PNR_SETTINGS": args.settings, "HANDOFF_JOB": "facts", "HANDOFF_CORNERS": args.corner,
        "HANDOFF_NETLIST": args.netlist, "HANDOFF_TOP": "ire", "HANDOFF_SPEF": args.spef,
    }
    stem = os.path.splitext(os.path.basename(args.handoff))[0]
    sessions = [
        {"name": "project's constraints", "out": os.path.join(args.work, f"{stem}_{args.corner}_project.txt"),
         "env": {**common, "HANDOFF_SDC": args.project}},
        {"name": "hand-off constraints", "out": os.path.join(args.work, f"{stem}_{args.corner}_handoff.txt"),
         "env": {**common, "HANDOFF_SDC": args.handoff}},
    ]
    try:
        run_sessions(args.pnr, sessions, label)
        project, handoff = (read_facts(session["out"]) for session in sessions)
    except FactsError as error:
        report("sessions", False, str(error))
        return 1

    # Worst slacks of the whole block without pessimism removal, which the
    # reference pins move only by their arrival. With it, a port path that
    # is the worst gains its reference's common clock path, as the port
    # note below shows, so those figures are shown and not judged.
    for check in ("setup", "hold"):
        first, second = project["worst"].get(f"{check}_bare"), handoff["worst"].get(f"{check}_bare")
        if first is None or second is None:
            report(f"worst {check}", False, "not reported")
            continue
        report(f"worst {check}", not differ(first, second, args.tolerance),
               f"{second:.2f} ps against {first:.2f} ps with the project's constraints, without pessimism removal")
        first, second = project["worst"].get(check), handoff["worst"].get(check)
        if first is None or second is None:
            report(f"worst {check} with pessimism removal", False, "not reported")
            continue
        print(f"{label}: note: worst {check} with pessimism removal {second:.2f} ps against {first:.2f} ps")

    # Endpoints without a check. An input that drives nothing is no endpoint,
    # and both sessions must list the same ones.
    report("unconstrained endpoints", not handoff["unconstrained"],
           f"{len(handoff['unconstrained'])} with the hand-off constraints"
           + (f" ({', '.join(handoff['unconstrained'][:5])})" if handoff["unconstrained"] else "")
           + f", {len(project['unconstrained'])} with the project's")
    report("unread inputs", sorted(project["unread"]) == sorted(handoff["unread"]),
           f"{len(handoff['unread'])} inputs drive nothing, as with the project's constraints")

    # Transition and load limits on each port's net. A clock-path limit of
    # the constraints lowers them on the clock ports.
    differing = compare_limits(project["limit"], handoff["limit"])
    slews = [figures[0] for (port, kind), figures in project["limit"].items() if kind == "slew"]
    report("port limits", bool(slews) and not differing,
           f"{len(project['limit'])} limits, slew limits {min(slews, default=0):.2f} to {max(slews, default=0):.2f} ps"
           + (f"; {len(differing)} differ: " + "; ".join(differing[:5]) if differing else ""))

    # Each port's slacks and arrivals without pessimism removal, which
    # depend only on the reference's arrival
    worst, beyond = compare_ports(project["bare"], handoff["bare"], args.tolerance)
    largest = max(worst.values(), default=(0.0, "none"))
    report("port slacks and arrivals", not beyond,
           f"{len(project['bare'])} ports, largest difference {largest[0]:.2f} ps ({largest[1]})"
           + (f"; {len(beyond)} beyond: " + "; ".join(beyond[:5]) if beyond else ""))

    # With pessimism removal, a port whose own register or a close neighbour
    # is the reference gains that common path's credit, which differs
    # between registers of equal latency. It is shown, not judged.
    worst, beyond = compare_ports(project["port"], handoff["port"], math.inf)
    largest = max(worst.values(), default=(0.0, "none"))
    print(f"{label}: note: with pessimism removal the largest port difference is "
          f"{largest[0]:.2f} ps ({largest[1]})")

    if failures:
        print(f"{label}: FAIL at {args.corner}: {', '.join(failures)}")
        return 1
    print(f"{label}: PASS at {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
