#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdc_resolve.py : mode SDC with its budget references written out
# ----------------------------------------------------------------------------
import argparse
import hashlib
import os
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_propagated_clock", "set_case_analysis",
    "set_disable_timing", "set_driving_cell", "set_input_transition", "set_load",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_timing_derate", "set_max_transition", "set_max_fanout",
    "set_max_capacitance", "set_units", "current_design",
}
QUERY_COMMANDS = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}


class SdcError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tcl words
# ----------------------------------------------------------------------------
def depth_change(text):
    """Open braces and brackets left by a line, escapes aside."""
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
    return depth


def commands(text):
    """(first line number, text) of each comment, blank line and command."""
    units = []
    pending = []
    depth = 0
    for number, line in enumerate(text.split("\n"), start=1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            units.append((number, line))
            continue
        pending.append((number, line))
        depth += depth_change(line)
        if depth < 0:
            raise SdcError(f"line {number}: unbalanced brackets")
        if depth == 0 and not line.endswith("\\"):
            units.append((pending[0][0], "\n".join(part for _, part in pending)))
            pending = []
    if pending:
        raise SdcError(f"line {pending[0][0]}: command not closed at the end of the file")
    return units


def split_words(command, number):
    """Words of a command, each as written."""
    words = []
    position = 0
    length = len(command)
    while position < length:
        while position < length and command[position] in " \t\\\n":
            if command[position] == "\\" and command[position + 1:position + 2] != "\n":
                break
            position += 1
        if position >= length:
            break
        start = position
        if command.startswith("{*}", position):
            position += 3
        if position < length and command[position] == "{":
            depth = 0
            while position < length:
                char = command[position]
                if char == "\\":
                    position += 2
                    continue
                depth += {"{": 1, "}": -1}.get(char, 0)
                position += 1
                if depth == 0:
                    break
        else:
            depth = 0
            quoted = position < length and command[position] == '"'
            if quoted:
                position += 1
            while position < length:
                char = command[position]
                if char == "\\":
                    position += 2
                    continue
                if char == "[":
                    depth += 1
                elif char == "]":
                    depth -= 1
                elif quoted and char == '"' and depth == 0:
                    position += 1
                    break
                elif not quoted and depth == 0 and char in " \t\n":
                    break
                position += 1
        if depth != 0:
            raise SdcError(f"line {number}: cannot split '{command}'")
        words.append(command[start:position])
    return words


def nested_commands(word):
    """First word of each bracketed command in a word outside braces."""
    if word.startswith("{*}"):
        word = word[3:]
    if word.startswith("{"):
        return []
    return re.findall(r"\[\s*([^\s\]]+)", word)


# ----------------------------------------------------------------------------
# Recorded references
# ----------------------------------------------------------------------------
def read_arrivals(path, mode, corner):
    calls = []
    propagated = None
    ended = False
    with open(path) as record:
        for number, line in enumerate(record, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "session" and fields[1:] == [mode, corner]:
                continue
            if fields[0] == "arrival" and len(fields) == 7 and int(fields[1]) == len(calls) + 1:
                calls.append({"clock": fields[2], "pin": fields[3], "newly": fields[4].split(),
                              "pin_ps": fields[5], "mean_ps": fields[6]})
            elif fields[0] == "propagated" and len(fields) == 2:
                propagated = fields[1].split()
            elif fields[0] == "end" and len(fields) == 2 and int(fields[1]) == len(calls):
                ended = True
            else:
                raise SdcError(f"{path} line {number}: cannot read '{line.rstrip()}'")
    if not ended or propagated is None:
        raise SdcError(f"{path}: record incomplete")
    return calls, propagated


# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------
class Resolver:
    def __init__(self, calls, corner):
        self.calls = calls
        self.corner = corner
        self.used = 0
        self.variables = set()
        self.references = {}

    def next_call(self, clock, number):
        if self.used >= len(self.calls):
            raise SdcError(f"line {number}: at_mean_arrival {clock} was not called in the routed session")
        call = self.calls[self.used]
        self.used += 1
        if call["clock"] != clock:
            raise SdcError(f"line {number}: at_mean_arrival {clock} is call {self.used}, "
                           f"which the routed session made for {call['clock']}")
        return call

    def reference_words(self, call):
        if not call["pin"]:
            return f"-clock {call['clock']}"
        if re.search(r"[{}\\]", call["pin"]):
            raise SdcError(f"pin name {call['pin']} cannot be written in braces")
        return f"-clock {call['clock']} -reference_pin [get_pins {{{call['pin']}}}]"

    def reference_lines(self, call):
        lines = []
        if call["pin"]:
            lines.append(f"# {call['clock']} reference pin at {float(call['pin_ps']):.2f} ps, "
                         f"mean register arrival {float(call['mean_ps']):.2f} ps at {self.corner}")
        if call["newly"]:
            lines.append(f"set_propagated_clock [get_clocks {{{' '.join(call['newly'])}}}]")
        return lines

    def check_words(self, words, number, allowed_arrival):
        for word in words:
            for name in nested_commands(word):
                if name == "at_mean_arrival" and allowed_arrival:
                    continue
                if name not in QUERY_COMMANDS:
                    raise SdcError(f"line {number}: '{name}' is not an object query")
            for name in re.findall(r"\$\{?(\w+)", word):
                if name in self.references and word != f"{{*}}${name}":
                    raise SdcError(f"line {number}: ${name} holds a budget reference and is used as '{word}'")
                if name not in self.variables and name not in self.references:
                    raise SdcError(f"line {number}: ${name} is not set in this file")
            if re.search(r"mean_clock_arrival|clock_arrival::|clock_tree_built", word):
                raise SdcError(f"line {number}: '{word}' needs the sign-off helper")

    def rewrite(self, number, command):
        words = split_words(command, number)
        name = words[0]

        if name == "source":
            if words[1:] != [HELPER]:
                raise SdcError(f"line {number}: sources {' '.join(words[1:])}, which the hand-off does not carry")
            return []

        if name == "set":
            if len(words) != 3 or not re.fullmatch(r"\w+", words[1]):
                raise SdcError(f"line {number}: cannot read '{command}'")
            match = re.fullmatch(r"\[\s*at_mean_arrival\s+(\w+)\s*\]", words[2])
            if match:
                call = self.next_call(match.group(1), number)
                self.references[words[1]] = self.reference_words(call)
                self.variables.discard(words[1])
                return self.reference_lines(call)
            if "at_mean_arrival" in words[2]:
                raise SdcError(f"line {number}: at_mean_arrival in '{words[2]}'")
            self.check_words(words[2:], number, False)
            self.references.pop(words[1], None)
            self.variables.add(words[1])
            return [command]

        if name not in SDC_COMMANDS:
            raise SdcError(f"line {number}: '{name}' is not a constraint command")
        self.check_words(words[1:], number, True)
        lines = []
        for word in words[1:]:
            if "at_mean_arrival" in word:
                match = re.fullmatch(r"\{\*\}\[\s*at_mean_arrival\s+(\w+)\s*\]", word)
                if not match:
                    raise SdcError(f"line {number}: at_mean_arrival in '{word}'")
                call = self.next_call(match.group(1), number)
                lines += self.reference_lines(call)
                command = command.replace(word, self.reference_words(call), 1)
        for variable, reference in self.references.items():
            command = re.sub(r"\{\*\}\$" + variable + r"\b", lambda _: reference, command)
        return lines + [command]


def banner_end(lines):
    """Number of lines of the ruled banner at the top, if any."""
    if len(lines) >= 3 and lines[0].startswith("# ---") and lines[2].startswith("# ---"):
        return 3
    return 0


def main():
    parser = argparse.ArgumentParser(description="Mode SDC with its budget references written out")
    parser.add_argument("--source", required=True, help="mode SDC as signed off")
    parser.add_argument("--arrivals", required=True, help="record of the routed session")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.source) as source_file:
            text = source_file.read()
        calls, propagated = read_arrivals(args.arrivals, args.mode, args.corner)
        resolver = Resolver(calls, args.corner)
        written = []
        for number, unit in commands(text.rstrip("\n")):
            if not unit.strip() or unit.lstrip().startswith("#"):
                written.append(unit)
            else:
                written += resolver.rewrite(number, unit)
        if resolver.used != len(calls):
            raise SdcError(f"the routed session made {len(calls)} calls of at_mean_arrival, "
                           f"the file has {resolver.used}")
        set_by_calls = {name for call in calls for name in call["newly"]}
        if "set_propagated_clock" not in text and set(propagated) - set_by_calls:
            raise SdcError(f"clocks {' '.join(sorted(set(propagated) - set_by_calls))} were propagated "
                           f"by no call of at_mean_arrival")
    except (OSError, ValueError, IndexError, SdcError) as error:
        print(f"sdc_resolve: {args.source} at {args.corner}: {error}", file=sys.stderr)
        return 1

    digest = hashlib.sha256(text.encode()).hexdigest()[:16]
    source_name = os.path.basename(args.source)
    header = [
        f"# Written by the hand-off from {source_name} (sha256 {digest}) for the",
        f"# routed block at corner {args.corner}. Each port budget counts from the register",
        "# clock pin that the source chose in a session of that corner alone, so",
        "# every corner has an SDC of its own.",
    ]
    written = [line for index, line in enumerate(written)
               if line.strip() or index == 0 or written[index - 1].strip()]
    top = banner_end(written)
    if top:
        written[1] = re.sub(r"^# \S+ :", f"# {os.path.basename(args.out)} :", written[1])
    written = written[:top] + header + written[top:]
    with open(args.out, "w") as out:
        out.write("\n".join(written) + "\n")
    print(f"sdc_resolve: wrote {args.out}, {len(calls)} budget references")
    return 0


if __name__ == "__main__":
    sys.exit(main())
