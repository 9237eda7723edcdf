# laypnr settings behind the layout flow's hooks (layout_hook in flow/lib/common.tcl)
proc layout_hook {step} {
  switch -- $step {
    repair {
      # The top's broadcast nets span the die, and high effort buffers them better.
      if {$::block eq "seaspray_top"} { set_effort high }
    }
    tree {
      # laypnr's tree builder spends skew on slack unless a bound is given.
      return [list -max_skew [expr {$::block eq "seaspray_top" ? 50 : 30}]]
    }
  }
  return {}
}
