#!/usr/bin/env python3
# Failure demonstrations of the project's checks

import os
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import ROOT, read_lef

OUT = ROOT / "build/checks/selftest"
SCRIPTS = ROOT / "scripts"
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lef"


def dbu(value):
    return int(round(value * 1000))


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


# Layout fixtures

def def_text(design, die, rows, components, pins, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;"]
    for index, (x, y, sites) in enumerate(rows):
        lines.append(f"ROW ROW_{index} asap7sc7p5t {dbu(x)} {dbu(y)} N DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append("      + PORT")
        lines.append("        + LAYER M5 ( -12 -42 ) ( 12 42 )")
        lines.append(f"        + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets:
        text = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {name} {text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def config_text(design, die, lefs, max_layer, chains):
    return (f"export DESIGN_NAME = {design}\nexport PLATFORM = asap7\n"
            f"export DIE_AREA = 0 0 {die[0]} {die[1]}\n"
            f"export ADDITIONAL_LEFS = {' '.join(lefs)}\n"
            f"export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = {max_layer}\n"
            f"export SCAN_CHAINS = {chains}\n")


def engine_fixture(folder, max_layer="M6", value_b="N", south_pin=False, clock_x=225.5, row_factor=1.0,
                   sync_end=False, orphan=False, garbage=False):
    die = (227.0, 118.0)
    masters, _ = read_lef([PLATFORM_LEF / "asap7sc7p5t_28_R_1x_220121a.lef"])
    flop = "SDFHx1_ASAP7_75t_R"
    components = [
        ("u_value_sram_a.u_ram", "fakeram_256x128", 1.08, 1.104, "FN"),
        ("u_value_sram_b.u_ram", "fakeram_256x128", 25.8, 1.104, value_b),
        ("u_chunk_sram_0.u_ram", "fakeram_256x64", 46.52, 1.104, "FN"),
        ("u_chunk_sram_1.u_ram", "fakeram_256x64", 71.24, 1.104, "N"),
        ("u_chunk_sram_2.u_ram", "fakeram_256x64", 91.96, 1.104, "FN"),
        ("u_chunk_sram_3.u_ram", "fakeram_256x64", 116.68, 1.104, "N"),
        ("u_output_sram.u_ram", "fakeram7_64x256", 137.4, 1.104, "FN"),
    ]
    pins = [("clk", clock_x, 118.0 - 0.042)]
    nets = []
    flops = []
    for chain in range(8):
        name = "u_sync.first$_DFF_P_" if sync_end and chain == 7 else f"u_csr.state_{chain}$_DFF_P_"
        flops.append(name)
        components.append((name, flop, 110.0 + 2.0 * chain, 59.94, "N"))
        pins.append((f"scan_in[{chain}]", 110.0 + 10.0 * chain, 118.0 - 0.042))
        pins.append((f"scan_out[{chain}]", 115.0 + 10.0 * chain, 118.0 - 0.042))
        nets.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (name, "SI")]))
        nets.append((f"chain_{chain}", [(name, "QN"), ("PIN", f"scan_out[{chain}]")]))
    if orphan:
        components.append(("u_csr.loose$_DFF_P_", flop, 130.0, 59.94, "N"))
    if south_pin:
        pins.append(("csr_valid", 150.0, 0.042))
    cell_area = sum(masters[master].width * masters[master].height
                    for _, master, *_ in components if master in masters)
    sites = int(round(cell_area / 0.63 / (0.054 * 0.27) * row_factor))
    text = def_text("scu_engine", die, [(100.0, 59.94, sites)], components, pins, nets)
    if garbage:
        text = text.replace("END PINS", "THIS LINE IS NOT DEF ;\nEND PINS")
    lefs = [f"$(PLATFORM_DIR)/lef/{name}.lef" for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256")]
    return (write(folder / "placed.def", text),
            write(folder / "config.mk", config_text("scu_engine", die, lefs, max_layer, 8)))


def top_fixture(folder, channel=12.0, engine_3="FN", keepout_cell=False, axi_x=241.0, order=(0, 1, 2, 3)):
    die = (482.0, 438.0)
    width, height = 227.0, 118.0
    east = 8.0 + width + channel
    components = [
        ("u_engine_2", "scu_engine", 8.0, 6.0, "N"),
        ("u_engine_3", "scu_engine", east, 6.0, engine_3),
        ("u_engine_0", "scu_engine", 8.0, 314.0, "FS"),
        ("u_engine_1", "scu_engine", east, 314.0, "S"),
        ("u_pll", "analog_pll", 60.0, 136.0, "N"),
        ("u_bank_0.u_ram", "fakeram7_256x256", 125.0, 142.032, "FN"),
        ("u_bank_1.u_ram", "fakeram7_256x256", 169.75, 142.032, "FN"),
        ("u_bank_2.u_ram", "fakeram7_256x256", 279.0, 142.032, "N"),
        ("u_bank_3.u_ram", "fakeram7_256x256", 323.75, 142.032, "N"),
    ]
    pins = [("axi_aclk", axi_x, 438.0 - 0.042), ("axi_awvalid", 250.0, 438.0 - 0.042),
            ("ahb_hsel", 230.0, 0.042), ("irq", 231.0, 0.042), ("fab_clk", 232.0, 0.042),
            ("core_rst_n", 233.0, 0.042), ("test_mode", 234.0, 0.042), ("scan_en", 235.0, 0.042),
            ("ring_in_data[0]", 0.042, 219.0), ("ring_out_data[0]", 482.0 - 0.042, 219.0)]
    nets = []
    engines = [f"u_engine_{index}" for index in order]
    for chain in range(12):
        pins.append((f"scan_in[{chain}]", 236.0 + chain, 0.042))
        pins.append((f"scan_out[{chain}]", 250.0 + chain, 0.042))
        if chain < 8:
            previous = ("PIN", f"scan_in[{chain}]")
            for engine in engines:
                nets.append((f"link_{chain}_{engine}", [previous, (engine, f"scan_in[{chain}]")]))
                previous = (engine, f"scan_out[{chain}]")
            nets.append((f"end_{chain}", [previous, ("PIN", f"scan_out[{chain}]")]))
            continue

        # a buffer on the input, two flops, and a lock-up latch between them on chain 8
        buffer = f"input_buffer_{chain}"
        first, second = f"u_regs.first_{chain}$_DFF_P_", f"u_regs.second_{chain}$_DFF_P_"
        components += [(buffer, "BUFx2_ASAP7_75t_R", 300.0, 230.04, "N"),
                       (first, "SDFHx1_ASAP7_75t_R", 302.0 + 4 * chain, 230.04, "N"),
                       (second, "SDFHx1_ASAP7_75t_R", 304.0 + 4 * chain, 230.04, "N")]
        nets.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (buffer, "A")]))
        nets.append((f"buffered_{chain}", [(buffer, "Y"), (first, "SI")]))
        if chain == 8:
            components.append(("scan_lockup_8_ref_clk", "DLLx1_ASAP7_75t_R", 340.0, 230.04, "N"))
            nets.append(("step_8", [(first, "QN"), ("scan_lockup_8_ref_clk", "D")]))
            nets.append(("latched_8", [("scan_lockup_8_ref_clk", "Q"), (second, "SI")]))
        else:
            nets.append((f"step_{chain}", [(first, "QN"), (second, "SI")]))
        nets.append((f"end_{chain}", [(second, "QN"), ("PIN", f"scan_out[{chain}]")]))
    if keepout_cell:
        components.append(("u_pll_control.stray", "BUFx2_ASAP7_75t_R", 100.0, 170.1, "N"))
    engine_lef = write(folder / "scu_engine.lef",
                       "VERSION 5.8 ;\nMACRO scu_engine\n  CLASS BLOCK ;\n  SIZE 227 BY 118 ;\nEND scu_engine\n"
                       "END LIBRARY\n")
    pll_lef = write(folder / "analog_pll.lef",
                    "VERSION 5.8 ;\nMACRO analog_pll\n  CLASS BLOCK ;\n  SIZE 36 BY 36 ;\nEND analog_pll\n"
                    "END LIBRARY\n")
    lefs = ["$(PLATFORM_DIR)/lef/fakeram7_256x256.lef", str(engine_lef), str(pll_lef)]
    return (write(folder / "placed.def", def_text("scu", die, [(300.0, 230.04, 400)], components, pins, nets)),
            write(folder / "config.mk", config_text("scu", die, lefs, "M7", 12)))


# Report, netlist and RTL fixtures

def slack_fixture(folder, setup=-20.0, listed=False, unconstrained=0, stale=False, broken=False):
    level = folder / "scu_engine"
    database = write(level / "results/asap7/scu_engine/base/3_place.odb", "")
    for corner, slack in (("WC", setup), ("BC", 100.0)):
        text = f"corner {corner}\nsetup_worst_ps {slack}\nsetup_tns_ps {min(slack, 0.0)}\nhold_worst_ps 5.0\n"
        write(level / f"timing/3_place/summary_{corner}.txt", text.replace("setup_worst_ps", "setup_worst") if broken else text)
    if stale:
        later = database.stat().st_mtime + 60
        os.utime(database, (later, later))
    log = ["=" * 74, "Floorplan check_setup", "-" * 74]
    if unconstrained:
        log.append(f"Warning: There are {unconstrained} unconstrained endpoints.")
    log.append("[INFO IFP-0001] Added 410 rows.")
    write(level / "logs/asap7/scu_engine/base/2_1_floorplan.log", "\n".join(log) + "\n")
    row = "placed_setup_scu_engine  -20 ps at placement, in the union adder\n" if listed else ""
    pending = write(folder / "pending", "scu_engine:mutants  the bench has no error-injection run yet\n" + row)
    return ["--build", str(folder), "--pending", str(pending)]


def slvt_fixture(folder, slvt_cells, garbage=False):
    body = ["module lane_stub(a, y);", "  input a;", "  output y;", "  wire n;",
            "  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n));", "  INVx1_ASAP7_75t_SL u_second (.A(n), .Y(y));",
            "endmodule", "module scu_engine(a, y);", "  input a;", "  output y;", "  wire [9:0] n;"]
    for index in range(slvt_cells):
        body.append(f"  lane_stub \\u_lane_{index}  (.a(a), .y(n[{index}]));")
    for index in range(5):
        body.append(f"  BUFx2_ASAP7_75t_R u_buffer_{index} (.A(a), .Y(n[{index + 5}]));")
    body.append("  TAPCELL_ASAP7_75t_SL u_tap ();")
    if garbage:
        body.append("  this is not a netlist statement;")
    body.append("endmodule")
    return write(folder / "scu_engine.v", "\n".join(body) + "\n")


ENGINE_STUB = """// Engine stub whose register port never leaves X
module scu_engine #(parameter int LANES = 6) (
  input  logic clk, input logic rst_n,
  input  logic csr_valid, output logic csr_ready, input logic csr_write,
  input  logic [7:0] csr_addr, input logic [31:0] csr_wdata,
  output logic csr_rvalid, output logic [31:0] csr_rdata, output logic csr_done,
  output logic xbar_req_valid, input logic xbar_req_ready, output logic xbar_req_write,
  output logic [9:0] xbar_req_addr, output logic [255:0] xbar_req_wdata,
  input  logic xbar_rsp_valid, input logic [255:0] xbar_rsp_rdata,
  input  logic test_mode, input logic scan_en, input logic [7:0] scan_in, output logic [7:0] scan_out
);
  logic ready;
  always_ff @(posedge clk) ready <= ready | csr_valid;
  assign csr_ready = ready;
  assign csr_rvalid = 1'b0;
  assign csr_rdata = '0;
  assign csr_done = 1'b0;
  assign xbar_req_valid = 1'b0;
  assign xbar_req_write = 1'b0;
  assign xbar_req_addr = '0;
  assign xbar_req_wdata = '0;
  assign scan_out = '0;
endmodule
"""

TOP_STUB = """// Top stub whose ring control never leaves X
module stub_switch (input logic lock, output logic on_pll);
  assign on_pll = lock;
endmodule

module scu (
  input  logic ref_clk, input logic fab_clk, input logic ref_rst_n, input logic core_rst_n, input logic fab_rst_n,
  output logic axi_aclk, output logic axi_aresetn,
  output logic [3:0] axi_awid, output logic [47:0] axi_awaddr, output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize, output logic [1:0] axi_awburst, output logic axi_awvalid, input logic axi_awready,
  output logic [255:0] axi_wdata, output logic [31:0] axi_wstrb, output logic axi_wlast, output logic axi_wvalid,
  input  logic axi_wready, input logic [3:0] axi_bid, input logic [1:0] axi_bresp, input logic axi_bvalid,
  output logic axi_bready, output logic [3:0] axi_arid, output logic [47:0] axi_araddr, output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize, output logic [1:0] axi_arburst, output logic axi_arvalid, input logic axi_arready,
  input  logic [3:0] axi_rid, input logic [255:0] axi_rdata, input logic [1:0] axi_rresp, input logic axi_rlast,
  input  logic axi_rvalid, output logic axi_rready,
  input  logic ahb_hsel, input logic [15:0] ahb_haddr, input logic [1:0] ahb_htrans, input logic ahb_hwrite,
  input  logic [2:0] ahb_hsize, input logic [31:0] ahb_hwdata, input logic ahb_hready,
  output logic ahb_hreadyout, output logic ahb_hresp, output logic [31:0] ahb_hrdata,
  input  logic [511:0] ring_in_data, input logic [15:0] ring_in_ctrl,
  output logic [511:0] ring_out_data, output logic [15:0] ring_out_ctrl, output logic irq,
  input  logic test_mode, input logic scan_en, input logic [11:0] scan_in, output logic [11:0] scan_out
);
  logic lock;
  logic [15:0] ring_hold;
  analog_pll u_pll (.REFCLK(ref_clk), .DIV(8'd47), .RESET(~ref_rst_n), .LOCK(lock), .CLKOUT(axi_aclk));
  stub_switch u_core_clock_mux (.lock(lock), .on_pll());
  always_ff @(posedge fab_clk) ring_hold <= ring_hold | ring_in_ctrl;
  assign ring_out_ctrl = ring_hold;
  assign axi_aresetn = lock;
  assign {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awvalid} = '0;
  assign {axi_wdata, axi_wstrb, axi_wlast, axi_wvalid, axi_bready} = '0;
  assign {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arvalid, axi_rready} = '0;
  assign {ahb_hreadyout, ahb_hresp, ahb_hrdata, ring_out_data, irq, scan_out} = '0;
endmodule
"""


# Cases

def floorplan(level, fixture, **changes):
    folder = OUT / "floorplan" / "_".join([level] + (list(changes) or ["good"]))
    def_file, config = fixture(folder, **changes)
    return [SCRIPTS / "check_floorplan.py", level, "--def", str(def_file), "--config", str(config), "--pending", "none",
            "--work", str(folder / "settings")]


def cases():
    """Each case: name, command, exit status (0 pass, 1 target missed, 2 cannot run) and a text that
    the output must hold. The good cases show that each bad case fails for its own fault."""
    yield "floorplan engine good", floorplan("scu_engine", engine_fixture), 0, "0 failed"
    yield "floorplan engine routing M7", floorplan("scu_engine", engine_fixture, max_layer="M7"), 1, \
        "FAIL routing_layers"
    yield "floorplan engine SRAM not mirrored", floorplan("scu_engine", engine_fixture, value_b="FN"), 1, \
        "FAIL sram_pairs.fakeram_256x128"
    yield "floorplan engine pin on the south edge", floorplan("scu_engine", engine_fixture, south_pin=True), 1, \
        "FAIL pin_edges"
    yield "floorplan engine clock pin far from the corner", \
        floorplan("scu_engine", engine_fixture, clock_x=150.0), 1, "FAIL clock_pin"
    yield "floorplan engine utilization 32%", floorplan("scu_engine", engine_fixture, row_factor=2.0), 1, \
        "FAIL utilization"
    yield "floorplan engine chain ends on a synchronizer", \
        floorplan("scu_engine", engine_fixture, sync_end=True), 1, "FAIL scan_chain_ends"
    yield "floorplan engine scan flop off the chains", floorplan("scu_engine", engine_fixture, orphan=True), 1, \
        "FAIL scan_flops_on_chains"
    yield "floorplan engine unparsed DEF line", floorplan("scu_engine", engine_fixture, garbage=True), 2, \
        "CANNOT RUN"
    missing = floorplan("scu_engine", engine_fixture)
    missing[3] = str(OUT / "floorplan/no_such.def")
    yield "floorplan engine missing DEF", missing, 2, "CANNOT RUN: missing file"
    yield "floorplan top good", floorplan("scu", top_fixture), 0, "0 failed"
    listed = OUT / "floorplan" / "pending_listed"
    listed.parent.mkdir(parents=True, exist_ok=True)
    listed.write_text("floorplan_scu_channel.u_engine_2.u_engine_3  a 14 um channel, listed\n"
                      "floorplan_scu_channel.u_engine_0.u_engine_1  a 14 um channel, listed\n")
    wide = floorplan("scu", top_fixture, channel=14.0)
    wide[wide.index("none")] = str(listed)
    yield "floorplan top 14 um channel listed in pending", wide, 0, "LISTED channel.u_engine_2.u_engine_3"
    stale = floorplan("scu", top_fixture)
    stale[stale.index("none")] = str(listed)
    yield "floorplan top pending row for a met target", stale, 1, "remove the row"
    yield "floorplan top cell in the PLL keep-out", floorplan("scu", top_fixture, keepout_cell=True), 1, \
        "FAIL pll_keepout"
    yield "floorplan top 14 um channel", floorplan("scu", top_fixture, channel=14.0), 1, \
        "FAIL channel.u_engine_2.u_engine_3"
    yield "floorplan top u_engine_3 at R0", floorplan("scu", top_fixture, engine_3="N"), 1, \
        "FAIL orientation.u_engine_3"
    yield "floorplan top AXI pin outside its span", floorplan("scu", top_fixture, axi_x=150.0), 1, \
        "FAIL north_pin_span"
    yield "floorplan top chains through the engines out of order", \
        floorplan("scu", top_fixture, order=(0, 2, 1, 3)), 1, "FAIL scan_chains"

    slvt = OUT / "slvt"
    yield "slvt 29% of cells", [SCRIPTS / "check_slvt.py", "scu_engine", str(slvt_fixture(slvt / "low", 1))], \
        0, "0 failed"
    yield "slvt 44% of cells", [SCRIPTS / "check_slvt.py", "scu_engine", str(slvt_fixture(slvt / "high", 2))], \
        1, "FAIL slvt_share"
    yield "slvt unparsed statement", \
        [SCRIPTS / "check_slvt.py", "scu_engine", str(slvt_fixture(slvt / "garbage", 1, garbage=True))], \
        2, "CANNOT RUN"
    yield "slvt missing netlist", [SCRIPTS / "check_slvt.py", "scu_engine", str(slvt / "none.v")], 2, \
        "CANNOT RUN: missing file"

    slack = OUT / "slack"
    check = [SCRIPTS / "check_slack.py", "scu_engine"]
    yield "slack negative and listed", check + slack_fixture(slack / "listed", listed=True), 0, "0 failed"
    yield "slack negative and not listed", check + slack_fixture(slack / "unlisted"), 1, "FAIL setup"
    yield "slack listed but met", check + slack_fixture(slack / "stale_row", setup=5.0, listed=True), 1, \
        "FAIL setup"
    yield "slack report older than the database", \
        check + slack_fixture(slack / "stale", setup=5.0, stale=True), 1, "FAIL fresh_WC"
    yield "slack summary without setup_worst_ps", \
        check + slack_fixture(slack / "broken", broken=True), 2, "CANNOT RUN"

    stub = write(OUT / "xcheck/scu_engine_stub.sv", ENGINE_STUB)
    yield "reset_xcheck engine stub with X on csr_ready", \
        [SCRIPTS / "reset_xcheck", "scu_engine", "--rtl", str(stub), "--out", str(OUT / "xcheck/run")], 1, \
        "csr_ready is x"
    stub = write(OUT / "xcheck/scu_stub.sv", TOP_STUB)
    yield "reset_xcheck top stub with X on ring_out_ctrl", \
        [SCRIPTS / "reset_xcheck", "scu", "--rtl", str(stub), "--out", str(OUT / "xcheck/run_top")], 1, \
        "ring_out_ctrl is x"
    environment = os.environ.pop("SIMULATE_CMD", None)
    yield "reset_xcheck without a simulator command", \
        [SCRIPTS / "reset_xcheck", "scu_engine", "--out", str(OUT / "xcheck/none")], 2, "CANNOT RUN"
    if environment is not None:
        os.environ["SIMULATE_CMD"] = environment


def main():
    shutil.rmtree(OUT, ignore_errors=True)
    passed = failed = 0
    for name, command, status, text in cases():
        print(f"selftest {name}: running", flush=True)
        result = subprocess.run([sys.executable] + [str(word) for word in command],
                                capture_output=True, text=True, cwd=ROOT)
        output = result.stdout + result.stderr
        write(OUT / "logs" / (name.replace(" ", "_").replace("%", "pct") + ".log"), output)
        good = result.returncode == status and text in output
        passed += good
        failed += not good
        print(f"selftest {name}: exit {result.returncode} (expected {status}), "
              f"'{text}' {'seen' if text in output else 'not seen'}: {'ok' if good else 'WRONG'}", flush=True)
        if not good:
            print("\n".join("    " + line for line in output.splitlines()[-15:]), flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
