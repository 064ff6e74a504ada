#!/usr/bin/env python3
"""Write the load pipe with the mutation that the sign-off's draw reports as top
survivor 7, or with a wrong variant of it for the proof's self-test.

Usage: make_load_pipe_mutant.py m7|bad RTL_IN SV_OUT

m7:  bit 0 of access_way stuck at 0 in '4'b0001 << access_way', in the logic of
     return_killed_ways (the module is renamed psb_load_pipe_m7)
bad: the guard of return_killed_ways dropped, so that every access kills a way,
     a change that the load port shows (the module is renamed psb_load_pipe_m7)

Each edit must match exactly once, or the script stops with an error, so a changed
source is never proved by accident.
"""
import sys

GUARDED = """    if (access_write && access_set == return_set) begin
      return_killed_ways <= 4'b0001 << access_way;
    end else begin
      return_killed_ways <= 4'b0000;
    end
"""


def edit(text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit(f"make_load_pipe_mutant: expected one match, found {count}: {old!r}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("m7", "bad"):
        sys.exit(__doc__)
    kind, source, target = sys.argv[1:]
    text = open(source).read()
    text = edit(text, "module psb_load_pipe (", "module psb_load_pipe_m7 (")
    if kind == "m7":
        text = edit(text, GUARDED, GUARDED.replace(
            "4'b0001 << access_way;", "4'b0001 << {access_way[1], 1'b0};"))
    else:
        text = edit(text, GUARDED, "    return_killed_ways <= 4'b0001 << access_way;\n")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
