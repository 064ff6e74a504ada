#!/usr/bin/env python3
"""Write the SRAM arbiter with the mutation that the sign-off's draw reports as
slice survivor 22: the reset condition of return_lookup stuck at inactive, so that
the register takes access_lookup at every edge, in reset too.

Usage: make_arbiter_mutant.py RTL_IN SV_OUT

The module is renamed psb_sram_arbiter_m22. Each edit must match exactly once, or
the script stops with an error, so a changed source is never proved by accident.
"""
import sys


def edit(text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit(f"make_arbiter_mutant: expected one match, found {count}: {old!r}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    text = edit(text, "module psb_sram_arbiter #(", "module psb_sram_arbiter_m22 #(")
    # out of the reset branch
    text = edit(text, "      return_lookup <= 1'b0;\n", "")
    # out of the branch after reset, into a register of its own without reset
    text = edit(text, "      return_lookup <= access_lookup;\n", "")
    text = edit(text, "\nendmodule",
                "\n  // mutant: reset condition stuck at inactive for return_lookup\n"
                "  always_ff @(posedge core_clk) begin\n"
                "    return_lookup <= access_lookup;\n"
                "  end\n\nendmodule")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
