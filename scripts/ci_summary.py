"""Count the outcomes of the CI steps and end with the plain closing line."""
import sys

with open(sys.argv[1]) as steps:
    outcomes = [line.split()[0] for line in steps if line.strip()]

passed = outcomes.count("PASS")
failed = len(outcomes) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not outcomes else 0)
