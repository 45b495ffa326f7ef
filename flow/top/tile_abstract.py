# Stands in for the tile's views until the tile flow has written them. The Liberty has pins without arcs, so
# paths into and out of a tile stay unconstrained until the real view replaces it.

import argparse
import json


def ports_of(netlist, module):
    ports = []
    for name, port in netlist["modules"][module]["ports"].items():
        ports.append((name, port["direction"], len(port["bits"])))
    return ports


def bit_names(ports):
    names = []
    for name, direction, width in ports:
        if width == 1:
            names.append((name, direction))
        else:
            names.extend((f"{name}[{bit}]", direction) for bit in range(width))
    return names


def write_lef(path, module, width, height, names):
    pitch = 0.048
    first = round(0.08 * width / pitch) * pitch + 0.012
    step = pitch * max(1, int((0.84 * width / pitch) // max(1, len(names))))
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        f"MACRO {module}",
        "  CLASS BLOCK ;",
        f"  ORIGIN 0 0 ;",
        f"  FOREIGN {module} 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for index, (name, direction) in enumerate(names):
        x = first + index * step
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            "    USE SIGNAL ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {x - 0.012:.3f} 0.000 {x + 0.012:.3f} 0.200 ;",
            "    END",
            f"  END {name}",
        ]

    # supply pins as M6 straps across the tile
    strap_pitch = 5.4
    for net, use, offset in (("VDD", "POWER", 1.0), ("VSS", "GROUND", 3.7)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = offset
        while y + 0.288 < height - 0.5:
            lines.append(f"        RECT 0.500 {y:.3f} {width - 0.5:.3f} {y + 0.288:.3f} ;")
            y += strap_pitch
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.300 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M6 ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["  END", f"END {module}", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_lib(path, module, width, height, ports, clock):
    lines = [
        f"library ({module}_abstract) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        "  capacitive_load_unit (1, ff) ;",
        '  leakage_power_unit : "1nW" ;',
        "  nom_process : 1.0 ;",
        "  nom_voltage : 0.63 ;",
        "  nom_temperature : 100.0 ;",
    ]
    buses = sorted({width_ for _, _, width_ in ports if width_ > 1})
    for bus_width in buses:
        lines += [
            f"  type (bus_{bus_width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {bus_width} ;",
            f"    bit_from : {bus_width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += [f"  cell ({module}) {{", f"    area : {width * height:.3f} ;", "    interface_timing : true ;"]
    for name, direction, port_width in ports:
        body = [f"direction : {direction} ;"]
        if direction == "input":
            body.append("capacitance : 1.0 ;")
        if name == clock:
            body.append("clock : true ;")
        if port_width > 1:
            lines.append(f"    bus ({name}) {{")
            lines.append(f"      bus_type : bus_{port_width} ;")
        else:
            lines.append(f"    pin ({name}) {{")
        lines += [f"      {item}" for item in body]
        lines.append("    }")
    lines += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--module", default="rsse_tile")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    arguments = parser.parse_args()

    with open(arguments.json) as handle:
        netlist = json.load(handle)
    ports = ports_of(netlist, arguments.module)
    write_lef(arguments.lef, arguments.module, arguments.width, arguments.height, bit_names(ports))
    write_lib(arguments.lib, arguments.module, arguments.width, arguments.height, ports, arguments.clock)


if __name__ == "__main__":
    main()
