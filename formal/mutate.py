#!/usr/bin/env python3
import os
import sys

# name: (file, text in the design, text in the mutant, wires of the mutant copy where it shows first)
MUTANTS = {
    "reset_seen_stuck": (
        "rbu_sync.sv",
        "      first_stage <= d;",
        "      first_stage <= '0;",
        ["g_copy[1].g_mutant.u_regs.u_ahb_reset_sync.first_stage"]),
    "address_load": (
        "rbu_ahb.sv",
        "    if (transfer && core_access) begin\n      host_address",
        "    if (transfer) begin\n      host_address",
        ["g_copy[1].g_mutant.u_ahb.host_address", "g_copy[1].g_mutant.u_ahb.host_write"]),
    "releasing_reset": (
        "rbu_ahb.sv",
        "    if (ahb_reset)\n      releasing <= 1'b0;",
        "    if (ahb_reset)\n      releasing <= 1'b1;",
        ["g_copy[1].g_mutant.u_ahb.releasing"]),
    "wdata_load": (
        "rbu_ahb.sv",
        "    if (pending && !host_request)\n      host_wdata <= hwdata;",
        "    if (1'b1)\n      host_wdata <= hwdata;",
        ["g_copy[1].g_mutant.u_ahb.host_wdata"]),
}


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"{where}: expected one '{old}', found {text.count(old)}")
    return text.replace(old, new)


def main():
    rtl, name, out = sys.argv[1:4]
    file_name, old, new, seeds = MUTANTS[name]
    os.makedirs(out, exist_ok=True)
    ahb = replace_once(open(os.path.join(rtl, "rbu_ahb.sv")).read(), "module rbu_ahb ", "module rbu_ahb_mutant ", "rbu_ahb.sv")
    regs = replace_once(open(os.path.join(rtl, "rbu_regs.sv")).read(), "module rbu_regs ", "module rbu_regs_mutant ",
                        "rbu_regs.sv")
    sync = ""
    if file_name == "rbu_ahb.sv":
        ahb = replace_once(ahb, old, new, file_name)
    else:
        # Only the synchronizer of the AHB reset in the core registers carries this mutant.
        sync = replace_once(open(os.path.join(rtl, file_name)).read(), "module rbu_sync ", "module rbu_sync_mutant ",
                            file_name)
        sync = replace_once(sync, old, new, file_name)
        regs = replace_once(regs, "  rbu_sync u_ahb_reset_sync (", "  rbu_sync_mutant u_ahb_reset_sync (", "rbu_regs.sv")
    with open(os.path.join(out, "mutant.sv"), "w") as output:
        output.write(sync + ahb + regs)
    with open(os.path.join(out, "seeds.txt"), "w") as output:
        output.write(",".join(seeds) + "\n")


main()
