#!/usr/bin/env python3
# ============================================================================
# link_phy_views.py : writes the link PHY LEF and Liberty views
# ============================================================================

import pathlib
import sys

# ----------------------------------------------------------------------------
# Outline and pins (um)
# ----------------------------------------------------------------------------

WIDTH       = 90.0
HEIGHT      = 45.0
PIN_LAYER   = "M5"
PIN_WIDTH   = 0.024
PIN_LENGTH  = 0.192
OBS_SPACING = 0.072
PIN_PITCH   = 0.672
FIRST_PIN_X = 1.308

# M8 supply stripes, top edge first
SUPPLY_PINS = [
    ("VDD", "POWER",  43.200, 44.800),
    ("VSS", "GROUND", 40.400, 42.000),
]

OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# ----------------------------------------------------------------------------
# Timing (ns, pF)
# ----------------------------------------------------------------------------

CLOCK_CAP        = 0.004
INPUT_CAP        = 0.002
MAX_OUTPUT_CAP   = 0.030
MAX_TRANSITION   = 0.320
TX_SETUP_SS      = 0.440
TX_HOLD          = 0.020
RX_DELAY_SS      = 0.440
RX_DELAY_MIN     = 0.080
OUTPUT_SLEW_SS   = (0.020, 0.060)
TRANSITION_INDEX = "0.005, 0.320"
LOAD_INDEX       = "0.001, 0.030"

# tag, library, conditions, volts, degrees C, delay scale from SS
CORNERS = [
    ("ss", "link_phy_SS", "PVT_0P63V_100C", 0.63, 100, 1.00),
    ("tt", "link_phy_TT", "PVT_0P7V_25C",   0.70,  25, 0.68),
    ("ff", "link_phy_FF", "PVT_0P77V_0C",   0.77,   0, 0.49),
]


def pin_names():
    names = [f"tx_data[{bit}]" for bit in range(64)]
    names += ["tx_valid", "clk", "rx_valid"]
    names += [f"rx_data[{bit}]" for bit in range(64)]
    return names


def direction(name):
    return "OUTPUT" if name.startswith("rx_") else "INPUT"


def um(value):
    return f"{value:.3f}"


def rect(x1, y1, x2, y2):
    return f"      RECT {um(x1)} {um(y1)} {um(x2)} {um(y2)} ;"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def write_lef(path):
    lines = [
        "# " + "=" * 76,
        "# link_phy.lef : link PHY abstract",
        "# " + "=" * 76,
        "",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO link_phy",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN link_phy 0 0 ;",
        f"  SIZE {um(WIDTH)} BY {um(HEIGHT)} ;",
        "  SYMMETRY X Y ;",
    ]

    pin_bottom = HEIGHT - PIN_LENGTH
    centres = []
    for index, name in enumerate(pin_names()):
        centre = round(FIRST_PIN_X + index * PIN_PITCH, 3)
        centres.append(centre)
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction(name)} ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            rect(centre - PIN_WIDTH / 2, pin_bottom, centre + PIN_WIDTH / 2, HEIGHT),
            "    END",
            f"  END {name}",
        ]

    for name, use, bottom, top in SUPPLY_PINS:
        lines += [
            f"  PIN {name}",
            "    DIRECTION INOUT ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M8 ;",
            rect(0.0, bottom, WIDTH, top),
            "    END",
            f"  END {name}",
        ]

    # The pin layer is cut back only in a pocket around each pin, so the
    # router can reach a pin from above the top edge but never cross. The
    # router takes an obstruction as wide metal, which needs 0.072 um of
    # space on M5 rather than the 0.024 um between minimum wires.
    pocket_half = PIN_WIDTH / 2 + OBS_SPACING
    pocket_bottom = pin_bottom - OBS_SPACING
    lines.append("  OBS")
    for layer in OBSTRUCTED_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        if layer != PIN_LAYER:
            lines.append(rect(0.0, 0.0, WIDTH, HEIGHT))
            continue
        lines.append(rect(0.0, 0.0, WIDTH, pocket_bottom))
        left = 0.0
        for centre in centres:
            lines.append(rect(left, pocket_bottom, centre - pocket_half, HEIGHT))
            left = centre + pocket_half
        lines.append(rect(left, pocket_bottom, WIDTH, HEIGHT))
    lines += ["  END", "END link_phy", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def table(value_low, value_high=None, rows=2):
    value_high = value_low if value_high is None else value_high
    row = f'"{value_low:.3f}, {value_high:.3f}"'
    if rows == 1:
        return f"values ({row});"
    return "values (" + ", ".join([row] * rows) + ");"


def input_timing(setup):
    lines = []
    for kind, value in (("setup_rising", setup), ("hold_rising", TX_HOLD)):
        lines += [
            "      timing () {",
            '        related_pin : "clk";',
            f"        timing_type : {kind};",
            f"        rise_constraint (link_phy_constraint) {{ {table(value)} }}",
            f"        fall_constraint (link_phy_constraint) {{ {table(value)} }}",
            "      }",
        ]
    return lines


def output_timing(delay, slew):
    return [
        "      timing () {",
        '        related_pin : "clk";',
        "        timing_type : rising_edge;",
        "        timing_sense : non_unate;",
        f"        cell_rise (link_phy_delay) {{ {table(delay)} }}",
        f"        cell_fall (link_phy_delay) {{ {table(delay)} }}",
        f"        rise_transition (link_phy_slew) {{ {table(*slew, rows=1)} }}",
        f"        fall_transition (link_phy_slew) {{ {table(*slew, rows=1)} }}",
        "      }",
    ]


def write_lib(path, corner):
    tag, library, conditions, volts, degrees, scale = corner
    setup = round(TX_SETUP_SS * scale, 3)
    rx_delay = round(RX_DELAY_SS * scale, 3)

    # Hold at FF is checked against the fastest receive output, so the FF
    # view carries the minimum in place of the scaled maximum.
    if tag == "ff":
        rx_delay = RX_DELAY_MIN
    slew = tuple(round(value * scale, 3) for value in OUTPUT_SLEW_SS)
    banner = "=" * 74
    lines = [
        f"/* {banner}",
        f"   link_phy_{tag}.lib : link PHY timing, {tag.upper()} corner",
        f"   {banner} */",
        "",
        "/* Transmit hold is 20 ps at every corner, as the difference of two matched",
        "   internal delays. Receive minimum clock-to-output is 80 ps, carried by the",
        "   FF view for hold. TT and FF delays are SS times 0.68 and 0.49, the ratios",
        "   of the kit's DFFHQNx1 clock-to-output across the corners. */",
        "",
        f"library ({library}) {{",
        "  technology (cmos);",
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1uW";',
        '  pulling_resistance_unit : "1kohm";',
        "  capacitive_load_unit (1, pf);",
        f"  voltage_map (VDD, {volts});",
        "  voltage_map (VSS, 0);",
        "  nom_process : 1;",
        f"  nom_temperature : {degrees};",
        f"  nom_voltage : {volts};",
        f"  operating_conditions ({conditions}) {{",
        "    process : 1;",
        f"    temperature : {degrees};",
        f"    voltage : {volts};",
        "  }",
        f"  default_operating_conditions : {conditions};",
        f"  default_max_transition : {MAX_TRANSITION:.3f};",
        "  default_fanout_load : 1;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        "",
        "  lu_table_template (link_phy_delay) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1 ("{TRANSITION_INDEX}");',
        f'    index_2 ("{LOAD_INDEX}");',
        "  }",
        "  lu_table_template (link_phy_slew) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{LOAD_INDEX}");',
        "  }",
        "  lu_table_template (link_phy_constraint) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1 ("{TRANSITION_INDEX}");',
        f'    index_2 ("{TRANSITION_INDEX}");',
        "  }",
        "  type (link_phy_word) {",
        "    base_type : array;",
        "    data_type : bit;",
        "    bit_width : 64;",
        "    bit_from : 63;",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        "",
        "  cell (link_phy) {",
        f"    area : {WIDTH * HEIGHT:.1f};",
        "    is_macro_cell : true;",
        "    interface_timing : true;",
        "",
        "    pin (clk) {",
        "      direction : input;",
        "      clock : true;",
        f"      capacitance : {CLOCK_CAP:.3f};",
        "    }",
        "",
        "    pin (tx_valid) {",
        "      direction : input;",
        f"      capacitance : {INPUT_CAP:.3f};",
        *input_timing(setup),
        "    }",
        "    bus (tx_data) {",
        "      bus_type : link_phy_word;",
        "      direction : input;",
        f"      capacitance : {INPUT_CAP:.3f};",
        *input_timing(setup),
        "    }",
        "",
        "    pin (rx_valid) {",
        "      direction : output;",
        f"      max_capacitance : {MAX_OUTPUT_CAP:.3f};",
        *output_timing(rx_delay, slew),
        "    }",
        "    bus (rx_data) {",
        "      bus_type : link_phy_word;",
        "      direction : output;",
        f"      max_capacitance : {MAX_OUTPUT_CAP:.3f};",
        *output_timing(rx_delay, slew),
        "    }",
        "  }",
        "}",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else pathlib.Path(__file__).parent)
    write_lef(folder / "link_phy.lef")
    for corner in CORNERS:
        write_lib(folder / f"link_phy_{corner[0]}.lib", corner)


if __name__ == "__main__":
    main()
