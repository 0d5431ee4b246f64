set "::so::activity(core_clk)" {2.88e+09 0.5}
set "::so::activity(engine.u_newton_clock_gate.gate.CLK)" {2.88e+09 0.5}
set "::so::activity(engine.u_newton_clock_gate.gate.ENA)" {1e+06 0.25}
set "::so::activity(engine.u_newton_clock_gate.gate.GCLK)" {7.2e+08 0.125}
set "::so::activity(engine.u_newton_clock_gate.gate.SE)" {0 0}
set "::so::activity(engine.g_lane\[0\].u_lane.u_position_table.entry\[0\]\[0\]$_SDFFE_PP0P_.CLK)" {2.88e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [get_full_name $object]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
