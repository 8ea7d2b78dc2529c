#!/usr/bin/env python3
# writes the small routed netlists of tests/test_check_globals.py
import json
from pathlib import Path

HERE = Path(__file__).resolve().parent


def cell(kind, connections, directions):
    return {"type": kind, "port_directions": directions, "connections": connections,
            "attributes": {}, "parameters": {}}


def flop(clock, data, output, reset):
    return cell("TRELLIS_FF", {"CLK": [clock], "DI": [data], "Q": [output], "LSR": [reset]},
                {"CLK": "input", "DI": "input", "Q": "output", "LSR": "input"})


def buffer(source, output):
    return cell("DCCA", {"CLKI": [source], "CLKO": [output], "CE": [4]},
                {"CLKI": "input", "CLKO": "output", "CE": "input"})


def design(reset_on_global=False, clock_routed=True, with_clock=True):
    cells = {
        "reset_copy": flop(3, 5, 6, 7),
        "work": flop(3, 8, 9, 10 if reset_on_global else 6),
    }
    nets = {
        "dsp_clk_pll": {"bits": [2], "attributes": {"ROUTING": "X1/Y1/CLKOP;;5;"}},
        "reset_branch": {"bits": [6], "attributes": {"ROUTING": "X5/Y5/F0;;5;X5/Y5/LSR0;X5/Y5/F0->LSR0;5;"}},
    }
    if with_clock:
        cells["$gbuf$dsp_clk"] = buffer(2, 3)
        routing = "X57/Y22/G_VPTX0000;X57/Y22/0_0_G_HPRX0000->0_0_G_VPTX0000;5;" if clock_routed else ""
        nets["$glbnet$dsp_clk"] = {"bits": [3], "attributes": {"ROUTING": routing}}
    if reset_on_global:
        cells["reset_global"] = buffer(6, 10)
        nets["dsp_rst"] = {"bits": [10], "attributes": {"ROUTING": ""}}
    top = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": cells, "netnames": nets}
    return {"creator": "tests/cases/globals/generate.py", "modules": {"top": top}}


CASES = {
    "clocks_only.json": design(),
    "reset_on_global.json": design(reset_on_global=True),
    "clock_unrouted.json": design(clock_routed=False),
    "no_global.json": design(with_clock=False),
}

if __name__ == "__main__":
    for name, content in CASES.items():
        (HERE / name).write_text(json.dumps(content, indent=1) + "\n")
