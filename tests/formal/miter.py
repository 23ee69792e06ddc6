import argparse
import fnmatch
import sys

from pyosys import libyosys as ys

# latch-based clock gates: clock pin, enable pins, gated clock
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", ("GATE", "SCE"), "GCLK")}
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
FLOPS = {"$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}

parser = argparse.ArgumentParser(description="Builds the miter of a module and its mutated copy, "
                                 "with every register of the copy tied to the original's.")
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--sources", nargs="+", required=True)
parser.add_argument("--unpaired", nargs="*", default=[], help="registers left out, beside the miter's")
parser.add_argument("--stuck", nargs=2, action="append", default=[], metavar=("REGISTER", "VALUE"),
                    help="a register of the copy whose output is held at 0 or 1, as a stuck-at mutant")
parser.add_argument("--outputs-only", action="store_true",
                    help="asserts the outputs alone, for a search of differences")
parser.add_argument("--zero-start", action="store_true",
                    help="every register of both designs starts at zero, for a search from one start")
args = parser.parse_args()


def fail(message):
    print(f"error: {message}", flush=True)
    sys.exit(1)


def pin(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


# design
# Case tables stay logic, because an induction would take the contents of a ROM for free state.
design = ys.Design()
for model in args.models:
    ys.run_pass(f"read_verilog -formal {model}", design)
defines = "-D OUTPUTS_ONLY" if args.outputs_only else ""
ys.run_pass(f"read_slang --top {args.top} {defines} {' '.join(args.sources)}", design)
ys.run_pass(f"hierarchy -top {args.top}", design)
ys.run_pass("proc -norom", design)
ys.run_pass("flatten", design)
ys.run_pass("setundef -undriven -anyseq a:anyseq", design)
ys.run_pass("memory_map", design)
module = design.top_module()

# nets across the buffers that flattening puts between a port and its net
parent = {}


def find(key):
    while parent.get(key, key) != key:
        key = parent[key]
    return key


joins = list(module.connections())
joins += [(pin(cell, "Y"), pin(cell, "A")) for cell in module.cells_.values() if cell.type.str() == "$buf"]
for left, right in joins:
    for one, other in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        if one.wire is not None and other.wire is not None:
            parent[find((one.wire.name.str(), one.offset))] = find((other.wire.name.str(), other.offset))


def net(signal):
    return [find((bit.wire.name.str(), bit.offset)) if bit.wire is not None else None
            for bit in signal.to_sigbit_vector()]


# clock gates
# A flop behind a latch-based gate takes the ungated clock and the gate's enable. This is exact,
# because the latch holds while the clock is high. All flops then share one clock.
for gate in [cell for cell in module.cells_.values() if cell.type.str()[1:] in CLOCK_GATES]:
    clock, enables, gated = CLOCK_GATES[gate.type.str()[1:]]
    inputs = ys.SigSpec()
    for name in enables:
        inputs.append(pin(gate, name))
    enable = module.ReduceOr(ys.IdString(f"$gate$enable${gate.name.str()[1:]}"), inputs)
    moved = 0
    for cell in list(module.cells_.values()):
        if not cell.hasPort(ys.IdString("\\CLK")) or net(pin(cell, "CLK")) != net(pin(gate, gated)):
            continue
        if cell.type.str() not in ENABLED:
            fail(f"{cell.name.str()[1:]} is a {cell.type.str()} behind a clock gate")
        cell.type = ys.IdString(ENABLED[cell.type.str()])
        cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(ys.IdString("\\EN"), enable)
        cell.setPort(ys.IdString("\\CLK"), pin(gate, clock))
        moved += 1
    if moved == 0:
        fail(f"no flop behind {gate.name.str()[1:]}")
    print(f"miter: {moved} flops behind {gate.name.str()[1:]} take its enable", flush=True)
    module.remove(gate)

# stuck registers
# The copy's flop loses its output, and the register's net takes the constant instead. The
# original's register is left unpaired, so that it starts at any value.
cut = 0
for name, value in args.stuck:
    wire = module.wire(ys.IdString("\\mutant." + name))
    if wire is None:
        fail(f"{name} is not a register of the mutated copy")
    if value not in ("0", "1"):
        fail(f"{name} can be stuck at 0 or 1, not {value}")
    first = cut
    for cell in list(module.cells_.values()):
        if cell.type.str() not in FLOPS:
            continue
        output = ys.SigSpec()
        for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
            if bit.wire is not None and bit.wire.name == wire.name:
                output.append(ys.SigSpec(module.addWire(ys.IdString(f"$stuck$cut${cut}"))))
                cut += 1
            else:
                output.append(ys.SigSpec(bit, 1))
        cell.setPort(ys.IdString("\\Q"), output)
    if cut - first != wire.width:
        fail(f"{name} has {cut - first} of its {wire.width} bits driven by flops")
    module.connect(ys.SigSpec(wire), ys.SigSpec(ys.State.S1 if value == "1" else ys.State.S0, wire.width))
    print(f"miter: mutant.{name} stuck at {value}", flush=True)

# register pairs
# A paired register of the copy starts equal to the original's, and is asserted to stay equal.
unpaired = module.get_string_attribute(ys.IdString("\\unpaired")).split() + args.unpaired
# a stuck register is named exactly, since a pattern would read its brackets as a set
unpaired += [name for name, value in args.stuck]
if not unpaired:
    fail("the miter names no unpaired register")


def counterpart(bit):
    name = bit.wire.name.str()
    mutant = module.wire(ys.IdString("\\mutant." + name[len("\\gold."):]))
    if mutant is None or mutant.width != bit.wire.width:
        fail(f"{name[1:]} has no counterpart in the mutated copy")
    return ys.SigBit(mutant, bit.offset)


initial = module.Initstate(ys.IdString("$pair$initial"))
used = set()
pairs = 0
for cell in list(module.cells_.values()):
    if cell.type.str() not in FLOPS:
        continue
    gold = ys.SigSpec()
    mutant = ys.SigSpec()
    for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
        if bit.wire is None or not bit.wire.name.str().startswith("\\gold."):
            continue
        name = bit.wire.name.str()[len("\\gold."):]
        match = [pattern for pattern in unpaired if pattern == name or fnmatch.fnmatchcase(name, pattern)]
        if match:
            used.update(match)
            continue
        gold.append(ys.SigSpec(bit, 1))
        mutant.append(ys.SigSpec(counterpart(bit), 1))
    if gold.size() == 0:
        continue
    pairs += 1
    label = gold.as_chunk().wire.name.str()[len("\\gold."):] if gold.is_chunk() else "register"
    equal = module.Eq(ys.IdString(f"$pair$equal${pairs}"), gold, mutant)
    module.addAssume(ys.IdString(f"$pair$initial${pairs}"), equal, initial)
    if not args.outputs_only:
        module.addAssert(ys.IdString(f"$pair${label}${pairs}"), equal, ys.SigSpec(ys.State.S1, 1))

unused = sorted(set(unpaired) - used)
if unused:
    fail(f"unpaired names that match no register: {' '.join(unused)}")
print(f"miter: {pairs} registers paired, unpaired: {' '.join(unpaired)}", flush=True)

# One start of zeros makes the two designs alike in every gate outside the mutation's cone, so that
# a deep search of the outputs stays short. It cannot prove anything, since other starts are left out.
if args.zero_start:
    ys.run_pass("zinit -all", design)

ys.run_pass("opt_clean", design)
ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {args.output}", design)
