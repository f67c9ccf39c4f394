import argparse
import sys

# every figure that the routed lane must report, and the least value that passes
LIMITS = {
    "route_ss_setup_worst_slack_ps": 0.0,
    "route_ff_setup_worst_slack_ps": 0.0,
    "route_ss_hold_worst_slack_ps": 0.0,
    "route_ff_hold_worst_slack_ps": 0.0,
}
CLEAN = ("router_violations", "antenna_violations")


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                figures[words[0]] = words[1]
    return figures


def faults_of(figures):
    faults = []
    for name in list(LIMITS) + list(CLEAN):
        if name not in figures:
            faults.append(f"{name}: not reported")
    for name, least in LIMITS.items():
        if name in figures and float(figures[name]) < least:
            faults.append(f"{name}: {figures[name]} is under {least}")
    for name in CLEAN:
        if name in figures and int(figures[name]) != 0:
            faults.append(f"{name}: {figures[name]}, none allowed")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    args = parser.parse_args()
    try:
        figures = read_summary(args.summary)
    except OSError as error:
        print(f"route check: {error}")
        sys.exit(1)
    faults = faults_of(figures)
    for fault in faults:
        print(f"route check: {fault}")
    print(f"route check: {len(faults)} faults in {args.summary}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
