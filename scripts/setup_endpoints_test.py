# the setup endpoint report on bad copies of a sign-off run
import subprocess
import sys
from pathlib import Path

unfilled, grounded, folder = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
folder.mkdir(parents=True, exist_ok=True)
report = Path(__file__).with_name("setup_endpoints.py")


def verdict(path):
    run = subprocess.run([sys.executable, str(report), str(path), str(grounded)], capture_output=True, text=True)
    last = (run.stdout.strip().splitlines() or ["no output"])[-1]
    print(f"  {path.name}: exit {run.returncode}, {last if run.returncode else 'report written'}")
    return run.returncode, last


def is_setup(line):
    return line.startswith("slack\tmax\tsetup\t")


lines = unfilled.read_text().splitlines(keepends=True)
setup = sorted((float(line.split("\t")[4]), at) for at, line in enumerate(lines) if is_setup(line))
if len(setup) < 100:
    print(f"FAIL  {unfilled} holds {len(setup)} setup endpoints, too few to cut to 50")
    sys.exit(1)

# the 50 worst setup endpoints and every other line, so that only the count is wrong
kept = {at for _, at in setup[:50]}
cut = folder / "cut_to_50.tsv"
cut.write_text("".join(line for at, line in enumerate(lines) if not is_setup(line) or at in kept))

# the slack of the tenth worst endpoint made unreadable
garbled = folder / "garbled.tsv"
target = setup[9][1]
fields = lines[target].split("\t")
fields[4] = fields[4].replace(".", ",", 1)
lines[target] = "\t".join(fields)
garbled.write_text("".join(lines))

missing = folder / "missing.tsv"
missing.unlink(missing_ok=True)

same = verdict(unfilled)
short = verdict(cut)
bad = verdict(garbled)
absent = verdict(missing)
expected = [
    (same[0] == 0, "the run itself must pass"),
    (short[0] == 1 and "fewer than 100" in short[1], "the cut copy must fail on its count"),
    (bad[0] == 1 and f":{target + 1}:" in bad[1], f"the garbled copy must fail at line {target + 1}"),
    (absent[0] == 1 and "no such file" in absent[1], "a missing file must fail"),
]
failed = [text for good, text in expected if not good]
for text in failed:
    print(f"FAIL  setup endpoints test: {text}")
if failed:
    sys.exit(1)
print("PASS  setup endpoints test: the report passes the run and fails on 50 endpoints, a garbled line "
      "and a missing file")
