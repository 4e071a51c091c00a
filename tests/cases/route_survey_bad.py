#!/usr/bin/env python3
import os
import sys

out = sys.argv[1]
os.makedirs(out, exist_ok=True)


def write(name, text):
    with open(os.path.join(out, name), "w") as stream:
        stream.write(text)


layers = [("M2", "HORIZONTAL", 0.036), ("M3", "VERTICAL", 0.036), ("M4", "HORIZONTAL", 0.048),
          ("M5", "VERTICAL", 0.048), ("M6", "HORIZONTAL", 0.064), ("M7", "VERTICAL", 0.064)]

# a technology of six routing layers and an SRAM of 3 x 6 um that blocks M2 to M4
lef = ["VERSION 5.8 ;", "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS"]
for name, direction, pitch in layers:
    lef += [f"LAYER {name}", "  TYPE ROUTING ;", f"  DIRECTION {direction} ;", f"  PITCH {pitch} ;",
            f"  WIDTH {pitch / 2} ;", f"END {name}"]
lef += ["MACRO fakeram7_tiny", "  CLASS BLOCK ;", "  SIZE 3 BY 6 ;", "  OBS"]
for name in ("M2", "M3", "M4"):
    lef += [f"    LAYER {name} ;", "    RECT 0 0 3 6 ;"]
lef += ["  END", "END fakeram7_tiny", "END LIBRARY"]
write("tiny.lef", "\n".join(lef) + "\n")

# a slice of 20 x 12 um with two SRAMs side by side, one track pattern per layer and one supply strap on M5
rows = [f"ROW ROW_{index} core 1000 {1000 + 1000 * index} {'N' if index % 2 else 'FS'} DO 500 BY 1 STEP 36 0 ;"
        for index in range(10)]
tracks = []
for name, direction, pitch in layers:
    step = round(pitch * 1000)
    axis, extent = ("Y", 12000) if direction == "HORIZONTAL" else ("X", 20000)
    tracks.append(f"TRACKS {axis} {step // 2} DO {extent // step} STEP {step} LAYER {name} ;")
write("survey.def", "\n".join([
    "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mmu_slice ;",
    "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 12000 ) ;", *rows, *tracks,
    "GCELLGRID X 0 DO 36 STEP 570 ;", "GCELLGRID Y 0 DO 22 STEP 570 ;",
    "COMPONENTS 2 ;",
    "    - u_ram0 fakeram7_tiny + FIXED ( 6000 3000 ) N ;",
    "    - u_ram1 fakeram7_tiny + FIXED ( 11000 3000 ) FN ;",
    "END COMPONENTS",
    "SPECIALNETS 1 ;",
    "    - VDD + ROUTED M5 120 + SHAPE STRIPE ( 3000 1000 ) ( 3000 11000 ) + USE POWER ;",
    "END SPECIALNETS",
    "NETS 2 ;",
    "    - read_data\\[0\\] ( u_ram0 rd_out ) ( u_ram1 wd_in ) + USE SIGNAL ;",
    "    - write_enable ( PIN write_enable ) ( u_ram1 we_in ) + USE SIGNAL ;",
    "END NETS",
    "END DESIGN",
]) + "\n")

# the fifth line of the global routes lost its second layer
write("segments.txt", "\n".join([
    "read_data\\[0\\]",
    "(",
    "9405 2565 M3 9405 2565 M4",
    "9405 2565 M4 12255 2565 M4",
    "12255 2565 M4 12255",
    ")",
    "write_enable",
    "(",
    "285 9975 M2 4275 9975 M2",
    "4275 9975 M2 4275 9975 M3",
    "4275 9975 M3 4275 6555 M3",
    ")",
]) + "\n")
write("net_pins.txt", "units 1000\nread_data\\[0\\] SIGNAL 9000 2500 12100 2600\n"
                      "write_enable SIGNAL 0 10000 12500 6500\n")

# the second path runs on a net that no other input has
write("worst_paths.txt", "u_ram1/wd_in -12.0 {read_data[0]}\n"
                         "u_ram1/we_in -8.5 write_enable {u_lost.enable[2]}\n")
