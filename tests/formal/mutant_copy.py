#!/usr/bin/env python3
import argparse
import re
import sys


class Failure(Exception):
    pass


def rename(text, old, new):
    pattern = re.compile(r"\b" + re.escape(old) + r"\b")
    text, count = pattern.subn(new, text)
    if count == 0:
        raise Failure(f"{old} not found")
    return text


def in_reset(text, position):
    """An assignment is a reset when the nearest condition above it tests rst_n low."""
    conditions = re.findall(r"\bif\s*\(([^\n]*)\)", text[:position])
    return bool(conditions) and re.fullmatch(r"\s*!\s*rst_n\s*", conditions[-1]) is not None


def reset_assignment(text, register):
    """The declaration of a register and the constant that it takes in reset."""
    declaration = re.compile(r"^(\s*)reg\s*(\[[^\]]*\])?\s*" + re.escape(register) + r"\s*;", re.M)
    declarations = list(declaration.finditer(text))
    if len(declarations) != 1:
        raise Failure(f"register {register} declared {len(declarations)} times")

    constant = r"(\d*'[bdh][0-9a-fA-F_]+|\{\s*\w+\s*\{\s*1'b[01]\s*\}\s*\})"
    assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=\s*" + constant + r"\s*;", re.M)
    resets = [match for match in assignment.finditer(text) if in_reset(text, match.start())]
    if len(resets) != 1:
        raise Failure(f"{len(resets)} reset assignments to {register}")
    return declarations[0], resets[0]


def hold(text, register):
    declaration, reset = reset_assignment(text, register)
    return text[:reset.start(1)] + register + text[reset.end(1):]


def free(text, register):
    # the reset lies below the declaration, so it is rewritten first
    declaration, reset = reset_assignment(text, register)
    name = f"{register}_free"
    text = text[:reset.start(1)] + name + text[reset.end(1):]
    indent, width = declaration.group(1), declaration.group(2)
    line = f"{indent}(* anyseq *) wire {width + ' ' if width else ''}{name};\n"
    end = declaration.end() + 1
    return text[:end] + line + text[end:]


def stuck(text, target, term, value):
    """A term of the continuous assignment to target, replaced by a constant."""
    assignment = re.compile(r"^\s*assign\s+" + re.escape(target) + r"\s*=\s*([^;]*);", re.M)
    assignments = list(assignment.finditer(text))
    if len(assignments) != 1:
        raise Failure(f"{len(assignments)} assignments to {target}")
    if value not in ("0", "1"):
        raise Failure(f"{term} can be stuck at 0 or 1, not {value}")

    # a term that starts with ~ must not be matched inside a longer name or a second inversion
    start, end = assignments[0].span(1)
    pattern = re.compile(r"(?<![\w~!$])" + re.escape(term) + r"(?![\w$\[])")
    terms = list(pattern.finditer(text, start, end))
    if len(terms) != 1:
        raise Failure(f"{term} occurs {len(terms)} times in the assignment to {target}")
    return text[:terms[0].start()] + f"1'b{value}" + text[terms[0].end():]


def block_end(text, start):
    """The end of the begin ... end block whose begin ends at start."""
    depth = 1
    for match in re.compile(r"\b(begin|end)\b").finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return match.start()
    raise Failure("a begin without its end")


def branch(text, register, condition, value):
    """The branch 'else if (condition)' taken as condition == value by one register alone."""
    if value not in ("0", "1"):
        raise Failure(f"{condition} can be held at 0 or 1, not {value}")
    assignment = re.compile(r"^[ \t]*" + re.escape(register) + r"\b(\s*\[[^\]]*\])*\s*<=[^;]*;[ \t]*\n", re.M)
    opening = re.compile(r"\belse\s+if\s*\(\s*" + re.escape(condition) + r"\s*\)\s*begin\b")
    found = []
    for match in opening.finditer(text):
        held_start = match.end()
        held_end = block_end(text, held_start)
        rest = re.compile(r"end\s+else\s+begin\b").match(text, held_end)
        if rest is None:
            continue
        other_start = rest.end()
        other_end = block_end(text, other_start)
        bodies = (text[held_start:held_end], text[other_start:other_end])
        if any(assignment.search(body) for body in bodies):
            found.append((held_start, held_end, other_start, other_end))
    if len(found) != 1:
        raise Failure(f"{len(found)} branches on {condition} with a plain else that assign {register}")

    # only straight lines can be moved between the branches without changing their order
    held_start, held_end, other_start, other_end = found[0]
    held, other = text[held_start:held_end], text[other_start:other_end]
    if re.search(r"\b(if|case|for)\b", held + other):
        raise Failure(f"the branches on {condition} are not straight lines")

    # the register takes the other branch's assignments where the condition no longer decides
    def moved(body, lines):
        content = body.rstrip(" \t")
        return assignment.sub("", content) + lines + body[len(content):]

    def taken(body):
        return "".join(match.group(0) for match in assignment.finditer(body))

    if value == "0":
        held = moved(held, taken(other))
    else:
        other = moved(other, taken(held))
    return text[:held_start] + held + text[held_end:other_start] + other + text[other_end:]


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of an RTL file in which one "
                                     "register loses its reset, one term is held constant or one "
                                     "register ignores a condition, or a renamed copy alone, for "
                                     "the proofs of mutants.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="a module name, at its declaration and its instances")
    change = parser.add_mutually_exclusive_group()
    change.add_argument("--hold", metavar="REGISTER", help="keeps its value through reset")
    change.add_argument("--free", metavar="REGISTER",
                        help="takes a free value (Yosys's anyseq) while in reset")
    change.add_argument("--stuck", nargs=3, metavar=("TARGET", "TERM", "VALUE"),
                        help="a term of the assignment to TARGET held at 0 or 1")
    change.add_argument("--branch", nargs=3, metavar=("REGISTER", "CONDITION", "VALUE"),
                        help="the condition of an 'else if' held at 0 or 1 for one register alone")
    args = parser.parse_args()
    if not (args.hold or args.free or args.stuck or args.branch or args.rename):
        parser.error("nothing to change: give --hold, --free, --stuck, --branch or --rename")

    try:
        with open(args.source) as source:
            text = source.read()
        for old, new in args.rename:
            text = rename(text, old, new)
        if args.hold:
            text = hold(text, args.hold)
        elif args.free:
            text = free(text, args.free)
        elif args.stuck:
            text = stuck(text, *args.stuck)
        elif args.branch:
            text = branch(text, *args.branch)
        with open(args.copy, "w") as copy:
            copy.write(text)
    except (Failure, OSError) as error:
        print(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
