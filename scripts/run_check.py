import re
import subprocess
import sys

PENDING = "signoff/pending"
ITEM = re.compile(r"^(PASS|FAIL)  (\S.*?)(?:\s{2,}|$)")


def listed_keys():
    keys = set()
    with open(PENDING) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                key = line.split()[0]
                if ":" not in key:
                    keys.add(key)
    return keys


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        print("usage: run_check.py NAME -- COMMAND ...")
        return 2
    name = sys.argv[1]
    command = sys.argv[3:]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(run.stdout)

    # A crash or a missing input is never a listed miss.
    if run.returncode not in (0, 1):
        print(f"FAIL  {name}: the check exited {run.returncode}")
        return 1

    failing = set()
    passing = set()
    for line in run.stdout.splitlines():
        match = ITEM.match(line)
        if not match or " check of " in line:
            continue
        key = name + "." + match.group(2).replace(" ", "_")
        (failing if match.group(1) == "FAIL" else passing).add(key)
    if run.returncode == 1 and not failing:
        print(f"FAIL  {name}: the check failed without naming an item")
        return 1

    listed = {key for key in listed_keys() if key.startswith(name + ".")}
    unlisted = sorted(failing - listed)
    stale = sorted(key for key in listed if key in passing and key not in failing)
    for key in sorted(failing & listed):
        print(f"OPEN  {key} is a listed miss in {PENDING}")
    for key in stale:
        print(f"FAIL  {key} is listed in {PENDING} but does not fail: remove the row")
    for key in unlisted:
        print(f"FAIL  {key} fails and is not listed in {PENDING}")
    return 1 if unlisted or stale else 0


if __name__ == "__main__":
    sys.exit(main())
