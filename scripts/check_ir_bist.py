#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common

LIMIT_PCT = 1.6
SUPPLY_V = 1.2
NETS = ["VDD", "VSS"]
FEED_LAYER = "TopMetal1"

# psm feeds each net at its block pins, which the flow puts only on the ten
# TopMetal1 taps of each rail, so those are the feed points.
STA_SCRIPT = """read_db {odb}
read_liberty {stdcell_lib}
read_liberty {sram_lib}
source {sdc}
{parasitics}
read_saif -scope {scope} {saif}
report_power
foreach net {{{nets}}} {{
  set bterm [[ord::get_db_block] findBTerm $net]
  if {{$bterm eq "NULL"}} {{ error "$net has no block pin" }}
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{ puts "FEED $net [[$box getTechLayer] getName]" }}
  }}
  set_pdnsim_net_voltage -net $net -voltage {volts}
  analyze_power_grid -net $net -voltage_file {work}/$net.voltage.csv
}}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--saif", default=os.path.join(common.CHECK_DIR, "bist_netlist", "bist.saif"),
                        help="activity of the BIST simulation")
    parser.add_argument("--scope", default="bist_netlist_tb/dut")
    parser.add_argument("--sdc", default="constraints/bist.sdc")
    parser.add_argument("--spef", help="typical-corner parasitics; else estimated from placement")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run on the same layout")
    parser.add_argument("--work", default=os.path.join(common.CHECK_DIR, "ir_bist"))
    args = parser.parse_args()

    def body():
        common.need_file(args.signoff_report)
        try:
            with open(args.signoff_report) as report:
                signoff = json.load(report).get("figures", {}).get("ir_drop_pct")
        except ValueError as error:
            raise common.CheckError(f"{args.signoff_report} can't be read: {error}")
        if signoff is None:
            raise common.CheckError(f"{args.signoff_report} has no ir_drop_pct, so sign-off's ir check did not run")

        common.need_file(args.odb, args.saif, args.sdc, common.STDCELL_LIB, common.SRAM_LIB)
        os.makedirs(args.work, exist_ok=True)
        if args.spef:
            common.need_file(args.spef)
            parasitics = f"read_spef {os.path.abspath(args.spef)}"
        else:
            rc = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "setRC.tcl")
            common.need_file(rc)
            parasitics = f"source {rc}\nestimate_parasitics -placement"
        script = os.path.join(args.work, "ir.tcl")
        with open(script, "w") as tcl:
            tcl.write(STA_SCRIPT.format(odb=os.path.abspath(args.odb), stdcell_lib=common.STDCELL_LIB,
                                        sram_lib=common.SRAM_LIB, sdc=args.sdc, parasitics=parasitics,
                                        scope=args.scope, saif=os.path.abspath(args.saif), nets=" ".join(NETS),
                                        volts=SUPPLY_V, work=os.path.abspath(args.work)))
        output = common.call(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                             os.path.join(args.work, "ir.log"), 1800)

        annotated = re.search(r"Annotated (\d+) pin activities", output)
        total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", output, flags=re.M)
        drops = re.findall(r"Net\s+:\s+(\w+).*?Worstcase IR drop:\s+(\S+)\s+V.*?Percentage drop\s+:\s+(\S+)\s+%",
                           output, flags=re.S)
        if not total or len(drops) != len(NETS):
            raise common.CheckError("OpenROAD reported no power or no drop for every net")
        if not annotated or int(annotated.group(1)) == 0:
            raise common.CheckError("no pin activity was read from the SAIF file")
        feeds = {net: re.findall(rf"^FEED {net} (\w+)", output, flags=re.M) for net in NETS}
        lines = [f"activity of {annotated.group(1)} pins from {args.saif}",
                 f"power {float(total.group(1)) * 1000:.1f} mW (typical corner)"]
        for net in NETS:
            layers = sorted(set(feeds[net]))
            lines.append(f"{net} feed points: {len(feeds[net])} pins on {', '.join(layers) or 'nothing'}")
            if not feeds[net] or layers != [FEED_LAYER]:
                raise common.CheckError(f"{net} is not fed only at {FEED_LAYER} pins")
        worst = 0.0
        for net, volts, percent in drops:
            worst = max(worst, float(percent))
            lines.append(f"{net}: worst drop {float(volts) * 1000:.2f} mV, {float(percent):.2f}% (limit {LIMIT_PCT}%)")
        if not args.spef:
            lines.append("parasitics estimated from placement")

        lines.append(f"sign-off's ir_drop_pct at the workload's power: {signoff} ({args.signoff_report})")
        return [("ir_drop_bist", f"{worst:.2f}")], worst <= LIMIT_PCT, lines

    common.run("ir_drop_bist", body)


if __name__ == "__main__":
    main()
