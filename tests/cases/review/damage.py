#!/usr/bin/env python3
import re
import sys

CASES = {
    "running_ignored": "the central part sets enable without looking at bist_running",
    "running_late": "bist_running reaches the central part three cycles later than in the design",
    "read_at_last_edge": "a read asks at the 32nd edge, as a write does, instead of the 8th",
    "read_at_ninth_edge": "a read asks one edge after its address is complete",
}

READ_REQUEST = r"else if \(\(header_edge && !shift_in\[6\]\) \|\| \(last_edge && req_write\)\)"


def replace_once(text, pattern, replacement, what):
    damaged, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f"damage failed: {count} matches for {what}")
    return damaged


def running_ignored(text):
    print("enable <= cmd_data[0] && !running_seen replaced by enable <= cmd_data[0]")
    return replace_once(text, r"(enable\s*<=\s*cmd_data\[0\])\s*&&\s*!running_seen;", r"\1;", "the enable update")


def running_late(text):
    text = replace_once(text, r"(\n\s*logic\s+running_seen;)", r"\1\n  logic [2:0]  running_delay;",
                        "the running_seen declaration")
    text = replace_once(text, r"(\n(\s*)running_seen\s*<=\s*1'b0;)", r"\1\n\2running_delay   <= '0;",
                        "the running_seen reset")
    text = replace_once(text, r"\n(\s*)running_seen\s*<=\s*bist_running;",
                        r"\n\1running_delay   <= {running_delay[1:0], bist_running};\n\1running_seen    <= running_delay[2];",
                        "the running_seen register")
    print("running_seen takes bist_running through three more registers")
    return text


def read_at_last_edge(text):
    print("the request toggles at the last edge of every frame")
    return replace_once(text, READ_REQUEST, "else if (last_edge)", "the request toggle")


def read_at_ninth_edge(text):
    print("a read request toggles at the 9th edge")
    return replace_once(text, READ_REQUEST, "else if ((bit_count == 5'd8 && !req_write) || (last_edge && req_write))",
                        "the request toggle")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: damage.py {{{','.join(CASES)}}} SOURCE DAMAGED")
    case, source, target = sys.argv[1:]
    with open(source) as original:
        text = original.read()
    print(f"{case}: {CASES[case]}")
    damaged = globals()[case](text)
    with open(target, "w") as output:
        output.write(damaged)


if __name__ == "__main__":
    main()
