# Peak code ECO: count the check_drc markers of a route stage that touch a net the ECO has routed and
# that release 1.1's final database does not have (compared by kind and box)
#
# Usage: peak_2_count.py BUILD_DIR STAGE ROUNDS
# STAGE is peak_2_route or peak_2_repair<R>; ROUNDS is the number of repair rounds whose net lists
# count as routed by the ECO (0 for peak_2_route). Release 1.1's markers are read from
# BUILD_DIR/start_check_drc.rpt. Prints the count alone; exits 1 on a missing file or a marker that
# it cannot parse.

import os
import re
import sys


def fail(message):
    print(f"FLOW FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def markers(report):
    if not os.path.exists(report):
        fail(f"{report} is missing")
    with open(report) as stream:
        text = stream.read()
    entries = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)\n", text)
    if len(entries) != len(re.findall(r"violation type:", text)):
        fail(f"{report}: {len(re.findall(r'violation type:', text)) - len(entries)} markers not parsed")
    return entries


def main():
    if len(sys.argv) != 4:
        fail("usage: peak_2_count.py BUILD_DIR STAGE ROUNDS")
    build, stage, rounds = sys.argv[1], sys.argv[2], int(sys.argv[3])
    routed = set()
    for name in ["peak_2_nets.txt"] + [f"peak_2_repair{r}_nets.txt" for r in range(1, rounds + 1)]:
        path = os.path.join(build, name)
        if not os.path.exists(path):
            fail(f"{path} is missing")
        with open(path) as stream:
            routed.update(line.strip().replace("\\", "") for line in stream if line.strip())
    start = {(kind, box) for kind, _, box in markers(os.path.join(build, "start_check_drc.rpt"))}
    count = 0
    for kind, sources, box in markers(os.path.join(build, f"{stage}_check_drc.rpt")):
        nets = [item[4:].replace("\\", "") for item in sources.split() if item.startswith("net:")]
        if (kind, box) not in start and any(net in routed for net in nets):
            count += 1
    print(count)


if __name__ == "__main__":
    main()
