#!/usr/bin/env python3
# Bad input for bench-negative-late-wait: RTL copies in which the BIST controllers of the named lanes
# wait EXTRA_CYCLES more once a lane that was busy at the start has emptied

import pathlib
import sys


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"make_late_wait: {name}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: make_late_wait.py OUT_FOLDER EXTRA_CYCLES LANE...")
    out = pathlib.Path(sys.argv[1])
    extra = int(sys.argv[2])
    lanes = [int(lane) for lane in sys.argv[3:]]
    out.mkdir(parents=True, exist_ok=True)

    # A busy lane loads the extra count, which runs out before the eight-cycle count starts. A start
    # on an empty lane finds the count at 0 and still waits eight cycles.
    controller = pathlib.Path("rtl/gazelle_bist_ctrl.sv").read_text()
    controller = replace_once(controller, "module gazelle_bist_ctrl (",
                              "module gazelle_bist_ctrl #(parameter int EXTRA_WAIT = 0) (", "controller")
    controller = replace_once(controller, "  logic [2:0]  wait_q;\n",
                              "  logic [2:0]  wait_q;\n  logic [7:0]  extra_q;\n", "controller")
    controller = replace_once(controller, "      wait_q <= 3'd0;\n      background_q <= 1'b0;\n",
                              "      wait_q <= 3'd0;\n      extra_q <= 8'd0;\n      background_q <= 1'b0;\n",
                              "controller")
    controller = replace_once(controller, "        IDLE: begin\n          wait_q <= 3'd0;\n",
                              "        IDLE: begin\n          wait_q <= 3'd0;\n          extra_q <= 8'd0;\n",
                              "controller")
    controller = replace_once(controller,
                              "          if (!lane_idle) begin\n            wait_q <= 3'd0;\n          end else begin\n",
                              "          if (!lane_idle) begin\n            wait_q <= 3'd0;\n"
                              "            extra_q <= 8'(EXTRA_WAIT);\n"
                              "          end else if (extra_q != 8'd0) begin\n"
                              "            extra_q <= extra_q - 8'd1;\n"
                              "          end else begin\n", "controller")
    (out / "gazelle_bist_ctrl.sv").write_text(controller)

    # Lane and top pass the count to the named lanes only
    lane = pathlib.Path("rtl/gazelle_lane.sv").read_text()
    lane = replace_once(lane, "module gazelle_lane (", "module gazelle_lane #(parameter int EXTRA_WAIT = 0) (", "lane")
    lane = replace_once(lane, "  gazelle_bist_ctrl u_bist (",
                        "  gazelle_bist_ctrl #(.EXTRA_WAIT(EXTRA_WAIT)) u_bist (", "lane")
    (out / "gazelle_lane.sv").write_text(lane)

    top = pathlib.Path("rtl/gazelle_fpc.sv").read_text()
    chosen = " || ".join(f"lane == {number}" for number in lanes)
    top = replace_once(top, "    gazelle_lane u_lane (",
                       f"    gazelle_lane #(.EXTRA_WAIT(({chosen}) ? {extra} : 0)) u_lane (", "top")
    (out / "gazelle_fpc.sv").write_text(top)
    print(f"make_late_wait: lanes {' '.join(map(str, lanes))} wait {extra} cycles longer after a busy start, in {out}")


main()
