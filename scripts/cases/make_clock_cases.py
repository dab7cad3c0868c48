#!/usr/bin/env python3
"""Write the bad arrival sets of make check-clocks-bad, one fault each."""
from pathlib import Path

CORNERS = {"ss_100C_1v60": 1.0, "tt_025C_1v80": 0.6, "ff_n40C_1v95": 0.45}
HERE = Path(__file__).parent


def arrivals(late_capture=None, far_sink=None, missing=None):
    lines = [f"# Written by {Path(__file__).name}"]
    for corner, scale in CORNERS.items():
        if corner == missing:
            continue
        for index in range(8):
            time = 2.70 * scale
            for port in (0, 1):
                lines.append(f"sink\t{corner}\tclk\tmacro\tu_store.m{index}.u_macro/clk{port}\t{time - 0.05:.4f}\t{time + 0.05:.4f}")
            capture = time + 0.1 * scale
            if corner == late_capture and index == 3:
                capture = time + 0.75
            lines.append(f"capture\t{corner}\tclk\tu_store.m{index}.u_macro/clk1\tcore_q{index}/CLK\t"
                         f"{time - 0.05:.4f}\t{time + 0.05:.4f}\t{capture - 0.05:.4f}\t{capture + 0.05:.4f}")
        for index in range(8):
            time = 2.75 * scale + (0.9 if corner == far_sink and index == 5 else 0)
            lines.append(f"sink\t{corner}\tclk\tregister\tcore_q{index}/CLK\t{time - 0.05:.4f}\t{time + 0.05:.4f}")
        for index in range(4):
            time = 0.7 * scale
            lines.append(f"sink\t{corner}\thclk\tregister\tfabric_q{index}/CLK\t{time - 0.02:.4f}\t{time + 0.02:.4f}")
    return "\n".join(lines) + "\n"


(HERE / "clocks_late_capture.tsv").write_text(arrivals(late_capture="ff_n40C_1v95"))
(HERE / "clocks_far_sink.tsv").write_text(arrivals(far_sink="tt_025C_1v80"))
(HERE / "clocks_missing_corner.tsv").write_text(arrivals(missing="tt_025C_1v80"))
