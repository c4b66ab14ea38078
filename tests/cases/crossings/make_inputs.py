#!/usr/bin/env python3
"""Writes the small routed netlists and reports that flow/top/crossings.py --self-test reads.
They keep only the fields that the check reads, in nextpnr's own layout."""
import copy
import json
import pathlib

HERE = pathlib.Path(__file__).resolve().parent
CLOCKS = {"rx": 2, "core": 3, "ctrl": 4, "spi": 5, "tx": 6}
EVENTS = {"rx": "posedge $glbnet$rx_clk", "core": "posedge $glbnet$core_clk",
          "ctrl": "posedge $glbnet$ctrl_clk", "spi": "posedge $glbnet$spi_sck$TRELLIS_IO_IN",
          "pin": "<async>"}
CREATOR = "tests/cases/crossings/make_inputs.py"


def flop(clock, source, data, out, port="M"):
    return {"type": "TRELLIS_FF", "parameters": {}, "attributes": {"src": source},
            "port_directions": {"CLK": "input", port: "input", "Q": "output"},
            "connections": {"CLK": [CLOCKS[clock]], port: [data], "Q": [out]}}


def lut(inputs, out):
    ports = {"A": "input", "B": "input", "F": "output"}
    connections = {"A": [inputs[0]], "B": [inputs[1]], "F": [out]}
    return {"type": "TRELLIS_COMB", "parameters": {}, "attributes": {"src": "rtl/core/core_ingest.v:1.1-1.2"},
            "port_directions": ports, "connections": connections}


def io_cell(kind, parameters, ports):
    return {"type": kind, "parameters": parameters, "attributes": {},
            "port_directions": {port: direction for port, (direction, _) in ports.items()},
            "connections": {port: bits for port, (_, bits) in ports.items()}}


def event(clock):
    return EVENTS[clock]


def timing(net, driver, clock, endpoints, port="Q"):
    return {"net": net, "driver": driver, "port": port, "event": event(clock), "sources": [],
            "endpoints": [{"cell": cell, "port": port, "event": event(capture), "delay": delay}
                          for cell, port, capture, delay in endpoints]}


def worst(start, end, cell, port, delay):
    return {"from": event(start), "to": event(end),
            "path": [{"type": "clk-to-q", "delay": 0.4, "from": {"cell": cell, "port": "Q"},
                      "to": {"cell": cell, "port": "Q"}},
                     {"type": "setup", "delay": 0.0, "from": {"cell": cell, "port": port},
                      "to": {"cell": cell, "port": port}}]}


def clean():
    fifo = "rtl/cdc/cdc_async_fifo.v:58.5-66.8"
    sync = "rtl/cdc/cdc_sync.v:31.5-46.8"
    cells = {
        # rx FIFO write pointer, two Gray bits
        "rx_fifo.wr_gray_TRELLIS_FF_Q": flop("rx", fifo, 10, 11),
        "rx_fifo.wr_gray_TRELLIS_FF_Q_1": flop("rx", fifo, 12, 13),
        "rx_fifo.wr_pointer_sync.meta_TRELLIS_FF_Q": flop("core", sync, 11, 14),
        "rx_fifo.wr_pointer_sync.meta_TRELLIS_FF_Q_1": flop("core", sync, 13, 15),
        # table commit request, ctrl to core
        "regs.commit_request_TRELLIS_FF_Q": flop("ctrl", "rtl/regs/regs.v:459.5-464.8", 20, 21),
        "regs.commit_request_sync.meta_TRELLIS_FF_Q": flop("core", sync, 21, 22),
        # logic inside core, which is no crossing
        "core.ingest.word_LUT4_Z": lut([14, 22], 30),
        "core.ingest.word_TRELLIS_FF_Q": flop("core", "rtl/core/core_ingest.v:1.1-1.2", 30, 31, "DI"),
    }
    netnames = {"$glbnet$rx_clk": {"bits": [2]}, "$glbnet$core_clk": {"bits": [3]},
                "$glbnet$ctrl_clk": {"bits": [4]}}
    for bit in (10, 11, 12, 13, 14, 15, 20, 21, 22, 30, 31):
        netnames[f"net_{bit}"] = {"bits": [bit]}
    routed = {"creator": CREATOR, "modules": {"top": {"cells": cells, "netnames": netnames}}}
    report = {"creator": CREATOR, "fmax": {}, "utilization": {},
              "critical_paths": [
                  worst("rx", "core", "rx_fifo.wr_pointer_sync.meta_TRELLIS_FF_Q_1", "M", 1.3),
                  worst("ctrl", "core", "regs.commit_request_sync.meta_TRELLIS_FF_Q", "M", 1.1)],
              "detailed_net_timings": [
                  timing("net_11", "rx_fifo.wr_gray_TRELLIS_FF_Q", "rx",
                         [("rx_fifo.wr_pointer_sync.meta_TRELLIS_FF_Q", "M", "core", [1.0, 1.1])]),
                  timing("net_13", "rx_fifo.wr_gray_TRELLIS_FF_Q_1", "rx",
                         [("rx_fifo.wr_pointer_sync.meta_TRELLIS_FF_Q_1", "M", "core", [1.2, 1.3])]),
                  timing("net_21", "regs.commit_request_TRELLIS_FF_Q", "ctrl",
                         [("regs.commit_request_sync.meta_TRELLIS_FF_Q", "M", "core", [1.0, 1.1])]),
                  timing("net_30", "core.ingest.word_LUT4_Z", "core",
                         [("core.ingest.word_TRELLIS_FF_Q", "DI", "core", [1.5, 1.9])])]}
    return routed, report


def unlisted():
    routed, report = clean()
    # a ctrl register read straight into a core register that no row names
    cells = routed["modules"]["top"]["cells"]
    cells["core.ingest.mode_TRELLIS_FF_Q"] = flop("core", "rtl/core/core_ingest.v:2.1-2.2", 21, 40)
    routed["modules"]["top"]["netnames"]["net_40"] = {"bits": [40]}
    net = report["detailed_net_timings"][2]
    net["endpoints"].append({"cell": "core.ingest.mode_TRELLIS_FF_Q", "port": "M",
                             "event": event("core"), "delay": [2.0, 2.1]})
    return routed, report


def over_bound():
    routed, report = clean()
    # one Gray bit routed 13 ns later than the other, more than one rx_clk period, and a
    # request level that arrives later than one core_clk period
    report["detailed_net_timings"][1]["endpoints"][0]["delay"] = [14.0, 14.2]
    report["detailed_net_timings"][2]["endpoints"][0]["delay"] = [11.8, 12.0]
    return routed, report


def io_registers():
    routed, report = clean()
    cells = routed["modules"]["top"]["cells"]
    cells.update({
        # spi_mosi sampled in the input register of its cell
        "spi_mosi$tr_io": io_cell("TRELLIS_IO", {"DIR": "INPUT"},
                                  {"O": ("output", [50]), "B": ("inout", [51])}),
        "spi_mosi$tr_io$IOL": io_cell("SIOLOGIC", {"FF.INREGMODE": "FF", "MODE": "IREG_OREG"},
                                      {"CLK": ("input", [5]), "PADDI": ("input", [50]),
                                       "INFF": ("output", [52])}),
        "regs.spi.shift_TRELLIS_FF_Q": flop("spi", "rtl/regs/spi_slave.v:110.5-120.8", 52, 53),
        # spi_miso driven from the output register of its cell
        "regs.spi.out_shift_TRELLIS_FF_Q": flop("spi", "rtl/regs/spi_slave.v:131.5-135.8", 54, 55),
        "spi_miso$tr_io$IOL": io_cell("SIOLOGIC", {"OUTREG.OUTREGMODE": "FF", "MODE": "IREG_OREG"},
                                      {"CLK": ("input", [5]), "TXDATA0": ("input", [55]),
                                       "IOLDO": ("output", [56])}),
        "spi_miso$tr_io": io_cell("TRELLIS_IO", {"DIR": "OUTPUT", "DATAMUX_OREG": "IOLDO"},
                                  {"IOLDO": ("input", [56]), "I": ("input", []),
                                   "B": ("inout", [57])}),
        # a gearing output, which has no plain output register
        "tx_data_p[0]$tr_io$IOL": io_cell("IOLOGIC", {"ODDRXN.MODE": "ODDR71", "MODE": "ODDRXN"},
                                          {"CLK": ("input", [6]), "IOLDO": ("output", [58])}),
        "tx_data_p[0]$tr_io": io_cell("TRELLIS_IO", {"DIR": "OUTPUT", "DATAMUX_ODDR": "IOLDO"},
                                      {"IOLDO": ("input", [58]), "B": ("inout", [59])}),
    })
    netnames = routed["modules"]["top"]["netnames"]
    netnames["$glbnet$spi_sck$TRELLIS_IO_IN"] = {"bits": [5]}
    netnames["$glbnet$tx_clk"] = {"bits": [6]}
    for bit in range(50, 60):
        netnames[f"net_{bit}"] = {"bits": [bit]}

    # nextpnr times neither PADDI nor IOLDO, which are dedicated paths of the cell
    report["detailed_net_timings"] += [
        timing("net_52", "spi_mosi$tr_io$IOL", "spi",
               [("regs.spi.shift_TRELLIS_FF_Q", "M", "spi", [1.8, 2.0])], "INFF"),
        timing("net_55", "regs.spi.out_shift_TRELLIS_FF_Q", "spi",
               [("spi_miso$tr_io$IOL", "TXDATA0", "spi", [2.1, 2.4])])]
    return routed, report


def io_bypassed():
    routed, report = io_registers()
    cells = routed["modules"]["top"]["cells"]

    # the input register of the spi_mosi cell is left unused, so the pin reaches the
    # shift register in the fabric
    mosi = cells["spi_mosi$tr_io$IOL"]
    del mosi["parameters"]["FF.INREGMODE"]
    mosi["connections"]["INFF"] = []
    cells["regs.spi.shift_TRELLIS_FF_Q"]["connections"]["M"] = [50]

    # spi_miso driven straight from the fabric register
    miso = cells["spi_miso$tr_io$IOL"]
    del miso["parameters"]["OUTREG.OUTREGMODE"]
    miso["connections"]["TXDATA0"] = []
    miso["connections"]["IOLDO"] = []
    pad = cells["spi_miso$tr_io"]
    del pad["parameters"]["DATAMUX_OREG"]
    pad["connections"]["IOLDO"] = []
    pad["connections"]["I"] = [55]

    report["detailed_net_timings"][-2:] = [
        timing("net_50", "spi_mosi$tr_io", "pin",
               [("regs.spi.shift_TRELLIS_FF_Q", "M", "spi", [1.2, 1.3])], "O"),
        timing("net_55", "regs.spi.out_shift_TRELLIS_FF_Q", "spi",
               [("spi_miso$tr_io", "I", "pin", [1.4, 1.5])])]
    report["critical_paths"] += [
        worst("pin", "spi", "regs.spi.shift_TRELLIS_FF_Q", "M", 1.3),
        worst("spi", "pin", "spi_miso$tr_io", "I", 1.5)]
    return routed, report


def main():
    for name, build in (("good", clean), ("unlisted", unlisted), ("over_bound", over_bound),
                        ("io_registers", io_registers), ("io_bypassed", io_bypassed)):
        folder = HERE / name
        folder.mkdir(exist_ok=True)
        routed, report = copy.deepcopy(build())
        (folder / "routed.json").write_text(json.dumps(routed, indent=1) + "\n")
        (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
        print(f"wrote {folder}")


if __name__ == "__main__":
    main()
