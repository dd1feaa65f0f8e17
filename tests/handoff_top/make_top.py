#!/usr/bin/env python3
import argparse

FLOP = "DFFHQNx1_ASAP7_75t_R"

# engine stream pins: name, width, direction seen from the engine
STREAM_PINS = [
    ("s_axis_tdata", 128, "input"),
    ("s_axis_tvalid", 1, "input"),
    ("s_axis_tuser", 1, "input"),
    ("s_axis_tlast", 1, "input"),
    ("s_axis_tready", 1, "output"),
    ("m_axis_tdata", 64, "output"),
    ("m_axis_tvalid", 1, "output"),
    ("m_axis_tuser", 1, "output"),
    ("m_axis_tlast", 1, "output"),
    ("m_axis_tready", 1, "input"),
]
TEST_PINS = [("rst_n", 1, "input"), ("scan_en", 1, "input"), ("scan_mode", 1, "input"),
             ("scan_in", 16, "input"), ("scan_out", 16, "output")]


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def declaration(kind, name, width):
    return f"  {kind} {name};" if width == 1 else f"  {kind} [{width - 1}:0] {name};"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = ["clk"] + [f"chip_{name}" for name, _, _ in STREAM_PINS] + [name for name, _, _ in TEST_PINS]
    lines = [f"module chip_top ({', '.join(ports)});", "  input clk;"]
    for name, width, direction in STREAM_PINS:
        lines.append(declaration(direction, f"chip_{name}", width))
        lines.append(declaration("wire", f"engine_{name}", width))
    for name, width, direction in TEST_PINS:
        lines.append(declaration(direction, name, width))

    # a chip flop launches every engine input and captures every engine output
    count = 0
    for name, width, direction in STREAM_PINS:
        for chip, engine in zip(bits(f"chip_{name}", width), bits(f"engine_{name}", width)):
            source, target = (chip, engine) if direction == "input" else (engine, chip)
            lines.append(f"  {FLOP} chip_flop_{count} (.CLK(clk), .D({source}), .QN({target}));")
            count += 1

    connections = [".clk(clk)"]
    connections += [f".{name}(engine_{name})" for name, _, _ in STREAM_PINS]
    connections += [f".{name}({name})" for name, _, _ in TEST_PINS]
    lines.append("  ffa_engine u_engine (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
