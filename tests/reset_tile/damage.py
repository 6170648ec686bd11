#!/usr/bin/env python3
"""Damaged copies of the tile's and the top's RTL, each of which one check of the reset benches must catch."""

import argparse
import json
import shutil
import sys
from pathlib import Path

# name: (level, file, text, replacement, check that must fail, plusargs of the run)
DAMAGES = {
    "sync-late": (
        "tile",
        "bary_reset_sync.sv",
        "  assign reset = test_mode ? !rst_n : !synced_rst_n;",
        "  logic late_rst_n;\n\n  always_ff @(posedge clk) begin\n    late_rst_n <= synced_rst_n;\n  end\n\n"
        "  assign reset = test_mode ? !rst_n : !late_rst_n;",
        "sync",
        "",
    ),
    "result-valid-in-reset": (
        "tile",
        "bary_result_queue.sv",
        "  assign res_valid = output_valid && !reset;",
        "  assign res_valid = output_valid;",
        "port",
        "",
    ),
    "result-kept": (
        "tile",
        "bary_result_queue.sv",
        "    if (reset) begin\n      output_valid <= 1'b0;\n    end else if (load) begin",
        "    if (load) begin",
        "record",
        "",
    ),
    "hop-kept": (
        "tile",
        "bary_packet_hop.sv",
        "    if (reset) begin\n      pkt_out_valid <= 1'b0;\n      take_valid <= 1'b0;\n    end else begin",
        "    begin",
        "packet",
        "",
    ),
    "credit-register-kept": (
        "tile",
        "bary_packet_buffer.sv",
        "    if (reset) begin\n      credit_out <= 8'd0;\n    end else begin",
        "    begin",
        "credit",
        "",
    ),
    "three-reset-credits": (
        "tile",
        "bary_packet_buffer.sv",
        "      credits_owed <= 2'd2;",
        "      credits_owed <= 2'd3;",
        "credit",
        "",
    ),
    "node-kept": (
        "tile",
        "bary_ring_node.sv",
        "    if (ring_reset) begin\n      ring_fwd_out_valid <= 1'b0;\n    end else begin",
        "    begin",
        "frame",
        "",
    ),
    "return-kept": (
        "tile",
        "bary_ring_node.sv",
        "    if (ring_reset) begin\n      ring_ret_out_valid <= 1'b0;\n    end else begin",
        "    begin",
        "frame",
        "",
    ),
    "fetch-kept": (
        "tile",
        "bary_ring_node.sv",
        "    if (ring_reset) begin\n      fetched_valid <= 1'b0;\n    end else if (complete && !hold_write) begin",
        "    if (complete && !hold_write) begin",
        "fetch",
        "",
    ),
    "serve-in-reset": (
        "tile",
        "bary_sample_table.sv",
        "  assign serve = request_synced && !ack && !reset && !(hold_write && table_in_use);",
        "  assign serve = request_synced && !ack && !(hold_write && table_in_use);",
        "crossing",
        "",
    ),
    "acknowledge-in-reset": (
        "tile",
        "bary_sample_table.sv",
        "    ack <= request_synced && (ack || serve);",
        "    ack <= request_synced && (ack || serve || reset);",
        "table",
        "",
    ),
    "holding-follows-frames": (
        "tile",
        "bary_ring_node.sv",
        "    if (start_write || start_read) begin\n      hold_write <= start_write;",
        "    if (unicast) begin\n      hold_write <= start_write;",
        "hold",
        "",
    ),
    "core-reset-seen-forever": (
        "tile",
        "bary_sample_table.sv",
        "    core_in_reset <= reset;",
        "    core_in_reset <= reset || core_in_reset;",
        "idle",
        "",
    ),
    "quad-ready-in-reset": (
        "top",
        "bary_quad_queue.sv",
        "  assign quad_ready = ready_reg & ~reset;",
        "  assign quad_ready = ready_reg;",
        "ports",
        "+sequence=together +periods=shift",
    ),
    "ring-reset-to-no-tile": (
        "top",
        "bary_top_ring.sv",
        "      tile_enable <= '1;",
        "      tile_enable <= '0;",
        "value",
        "+sequence=together +periods=shift",
    ),
    "core-copy-kept-in-reset": (
        "top",
        "bary_tile_enable.sv",
        "      tile_enable <= '0;\n      reload <= 1'b1;",
        "      reload <= 1'b1;",
        "transient",
        "+sequence=together +periods=shift",
    ),
    "core-copy-loads-other-value": (
        "top",
        "bary_tile_enable.sv",
        "      tile_enable <= hold_enable;",
        "      tile_enable <= hold_enable ^ 16'h0001;",
        "copies",
        "+sequence=together +periods=shift",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/bary_tile.json", help="file list of the tile")
    parser.add_argument("--rtl", type=Path, help="folder of the top's sources, all of which are copied")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--list", metavar="LEVEL", help="print each damage of a level, its check and its plusargs")
    parser.add_argument("name", nargs="?")
    args = parser.parse_args()

    if args.list:
        for name, damage in DAMAGES.items():
            if damage[0] == args.list:
                print(name, damage[4], damage[5])
        return 0
    if args.name not in DAMAGES:
        print(f"damage.py: unknown damage {args.name}", file=sys.stderr)
        return 1

    # Copy the level's sources, package first, and change one of them
    level, target, text, replacement, _, _ = DAMAGES[args.name]
    if level == "tile":
        sources = json.loads(Path(args.design).read_text())["files"]
    else:
        if args.rtl is None:
            print(f"damage.py: {args.name} needs --rtl", file=sys.stderr)
            return 1
        sources = sorted(str(path) for path in args.rtl.glob("*.sv"))
        sources.sort(key=lambda path: not path.endswith("/bary_pkg.sv"))
    if args.out is None:
        print("damage.py: --out is needed", file=sys.stderr)
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in sources:
        copy = args.out / Path(source).name
        shutil.copyfile(source, copy)
        copies.append(copy)
    damaged = args.out / target
    original = damaged.read_text()
    if original.count(text) != 1:
        print(f"damage.py: {args.name}: the text to change is not found once in {target}", file=sys.stderr)
        return 1
    damaged.write_text(original.replace(text, replacement))
    (args.out / "sources.f").write_text("".join(f"{copy}\n" for copy in copies))
    print(f"damage.py: {args.name}: changed {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
