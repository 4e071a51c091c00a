# metal-only change on the FAULT_COUNT top: SLVERR at unmapped control offsets and ID 0x4B4D0002 (the metal-only
# change's plan, section The gate-level change)

# nets of the FAULT_COUNT top that the change reads: {net NAME INST PIN} takes the net by its name and stops unless it
# is on that pin, {pin INST PIN} the net on a pin, {leaf INST PIN MARGIN} a leaf of the tree that clocks the pin whose
# sinks meet hold by MARGIN ps; instance names as the netlist prints them, brackets unescaped
set metal_taps {
    rst_n       {net _06277_ _13712_ B}
    rst         {net net11134 _13704_ B}
    write_fire  {net net4412 _19262_ A2}
    read_leaf   {leaf {u_control.ctl_axi_rdata[0]$_DFF_P_} CLK 10}
    write_leaf  {leaf {u_control.b_pending$_DFFE_PP_} CLK 10}
    d0          {pin {u_control.ctl_axi_rdata[0]$_DFF_P_} D}
    d1          {pin {u_control.ctl_axi_rdata[1]$_DFF_P_} D}
}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend metal_taps ra_n$bit [list pin "u_control.read_address\[$bit\]\$_DFF_P_" QN]
    lappend metal_taps wa_n$bit [list pin "u_control.write_address\[$bit\]\$_DFF_P_" QN]
}

# the address decode: mapped is low at word 0x013 and above 0x016, from the registers' QN (the inverted bits)
proc unmapped_decode {n} {
    return [list \
        oai21 [list A1 ${n}1 A2 ${n}0 B ${n}3 Y low_term] \
        inv0  [list A ${n}4 Y bit4] \
        and0  [list A bit4 B low_term Y low_hit] \
        nand0 [list A ${n}9 B ${n}8 Y high98] \
        nand1 [list A ${n}7 B ${n}6 Y high76] \
        nor0  [list A high98 B high76 Y zero96] \
        aoi21 [list A1 zero96 A2 ${n}5 B low0 Y high_hit] \
        nor1  [list A high_hit B low_hit Y mapped]]
}

# functions in the order they take groups; each takes the nearest group whose roles are all free to the middle of
# the start cells that it reads and drives ({cells}); {pins} are start pins moved to a net of the function
set metal_functions [list \
    read [dict create \
        cells [concat [unmapped_decode ra_n] [list \
            or0   {A rst B mapped Y next} \
            flop  {D next CLK read_leaf QN error}]] \
        pins {{port ctl_axi_rresp[1]} A error} \
        near {u_control.read_address* {u_control.ctl_axi_rdata[0]$_DFF_P_} {port ctl_axi_rresp[1]}}] \
    write [dict create \
        cells [concat [unmapped_decode wa_n] [list \
            inv1  {A error Y okay} \
            inv2  {A write_fire Y no_write} \
            ao22  {A1 write_fire A2 mapped B1 no_write B2 okay Y held} \
            or0   {A rst B held Y next} \
            flop  {D next CLK write_leaf QN error}]] \
        pins {{port ctl_axi_bresp[1]} A error} \
        near {u_control.write_address* u_control.b_pending* {port ctl_axi_bresp[1]}}] \
    identifier [dict create \
        cells { \
            nand0 {A ra_n4 B ra_n3 Y high43} \
            nand1 {A ra_n2 B ra_n1 Y high21} \
            nor0  {A high43 B high21 Y zero41} \
            and0  {A zero41 B ra_n0 Y zero40} \
            inv0  {A read.high_hit Y zero95} \
            aoi21 {A1 zero40 A2 zero95 B low0 Y other} \
            inv1  {A other Y selected} \
            inv2  {A d0 Y d0_n} \
            nor1  {A d0_n B selected Y bit0} \
            ao22  {A1 d1 B1 selected B2 rst_n Y bit1}} \
        pins {{u_control.ctl_axi_rdata[0]$_DFF_P_} D bit0 {u_control.ctl_axi_rdata[1]$_DFF_P_} D bit1} \
        near {u_control.read_address* {u_control.ctl_axi_rdata[0]$_DFF_P_} {u_control.ctl_axi_rdata[1]$_DFF_P_}}]]
