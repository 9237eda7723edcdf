# laypnr settings behind the layout flow's hooks (layout_hook in flow/lib/common.tcl)
proc layout_hook {step args} {
  switch -- $step {
    repair {
      # The top's broadcast nets span the die, and high effort buffers them better.
      if {$::block eq "seaspray_top"} { set_effort high }
    }
    route_layers {
      # The router keeps these nets to the layers given, and the estimates price them so.
      lassign $args layers nets
      set_net_routing -layers $layers [get_nets $nets]
    }
    tree {
      # laypnr's tree builder spends skew on slack unless a bound is given.
      return [list -max_skew [expr {$::block eq "seaspray_top" ? 50 : 30}]]
    }
  }
  return {}
}
