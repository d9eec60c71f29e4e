# Shared procedures of the layout checks, sourced from the repository's root

source [expr {[info exists ::env(CHECK_TARGETS)] && $::env(CHECK_TARGETS) ne "" ? $::env(CHECK_TARGETS) : "scripts/targets.tcl"}]

set check_failures {}

proc check_pass {item text} {
  puts [format "PASS  %-22s %s" $item $text]
}

proc check_fail {item text} {
  global check_failures
  puts [format "FAIL  %-22s %s" $item $text]
  lappend check_failures "$item: $text"
}

# One closing line; the first failure gives the reason
proc check_finish {name} {
  global check_failures
  if {[llength $check_failures] == 0} {
    puts "$name: PASS"
    exit 0
  }
  puts "$name: FAIL ([llength $check_failures] items) [lindex $check_failures 0]"
  exit 1
}

# Anything that stops a check from running ends it as a failure
proc check_abort {name text} {
  puts "$name: FAIL (cannot run) $text"
  exit 2
}

proc check_env {name variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_abort $name "$variable is not set"
  }
  return $::env($variable)
}

# The flow's own settings give the LEF files, so the check reads what the layout was made with. They
# are read in an interpreter of their own, because some of their names are also targets here.
proc flow_setting {variable} {
  if {![interp exists flow_settings] || ![flow_settings eval [list info exists $variable]]} {
    error "the flow settings do not set $variable"
  }
  return [flow_settings eval [list set $variable]]
}

proc check_load {name def_file} {
  set setup [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/sedge_rad/setup.tcl"}]
  foreach file [list $setup $def_file] {
    if {![file readable $file]} {
      check_abort $name "cannot read $file"
    }
  }
  interp create flow_settings
  if {[catch {flow_settings eval [list source $setup]} message]} {
    check_abort $name "flow settings $setup: $message"
  }
  if {[catch {
    read_lef [flow_setting tech_lef]
    foreach lef [flow_setting cell_lefs] { read_lef $lef }
    foreach lef [flow_setting macro_lefs] { read_lef $lef }
    read_def $def_file
  } message]} {
    check_abort $name "reading $def_file failed ($message)"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    check_abort $name "no design in $def_file"
  }
  return $block
}

proc match_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# Standard cells without fill and decap; taps are kept
proc is_logic_or_tap {inst} {
  global physical_masters
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    return 0
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    return 1
  }
  return [expr {![match_any [$master getName] $physical_masters]}]
}

proc is_logic {inst} {
  global physical_masters
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    return 0
  }
  return [expr {[is_logic_or_tap $inst] && ![match_any [$master getName] $physical_masters]}]
}

proc is_register {inst} {
  global register_masters
  return [match_any [[$inst getMaster] getName] $register_masters]
}

proc is_placed {inst} {
  return [expr {[lsearch {PLACED FIRM LOCKED COVER} [$inst getPlacementStatus]] >= 0}]
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    error "no layer $name in the technology"
  }
  return [$layer getRoutingLevel]
}
