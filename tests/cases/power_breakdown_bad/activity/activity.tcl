set "::so::activity(clk)" {2.25225e+09 0.5}
set "::so::activity(pclk)" {5e+08 0.5}
set "::so::activity(d)" {1.1e+08 0.5}
set "::so::activity(p)" {2e+06 0.5}
set "::so::activity(q)" {5.5e+07 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2.25225e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2.25225e+09 0.5}
set "::so::activity(u_unit.tie.L)" {0 0}
set "::so::activity(u_unit.state\$_DFF_P_.CLK)" {2.25225e+09 0.5}
set "::so::activity(u_unit.state\$_DFF_P_.D)" {1.1e+08 0.5}
set "::so::activity(u_unit.state\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_unit.state\$_DFF_P_.SI)" {1.1e+08 0.5}
set "::so::activity(u_unit.state\$_DFF_P_.QN)" {5.5e+07 0.5}
set "::so::activity(_000001_.A)" {5.5e+07 0.5}
set "::so::activity(_000001_.Y)" {5.5e+07 0.5}
set "::so::activity(u_regs.flag\$_DFF_P_.CLK)" {5e+08 0.5}
set "::so::activity(u_regs.flag\$_DFF_P_.D)" {1.1e+08 0.5}
set "::so::activity(u_regs.flag\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_regs.flag\$_DFF_P_.SI)" {5.5e+07 0.5}
set "::so::activity(u_regs.flag\$_DFF_P_.QN)" {2e+06 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
