set root [file normalize [file join [file dirname [info script]] ..]]
set build [file normalize $::env(BUILD)]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64}

# LIBERTY
# Stages up to placement read the slow corner alone. A stage that names corners before sourcing
# this file, such as {slow SS fast FF}, gets each corner's cell views and the macros' one view in each.
if {![info exists corners]} {
  set corners {slow SS}
}
set corner_option {}
if {[llength $corners] > 2} {
  define_corners {*}[dict keys $corners]
}
set lib_dir $platform/lib/NLDM
foreach {corner kit_corner} $corners {
  if {[llength $corners] > 2} {
    set corner_option [list -corner $corner]
  }
  foreach vt {LVT SLVT} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
}

# TECHNOLOGY OR PREVIOUS STAGE
# A stage script names its input database in previous_stage before sourcing this file.
if {$previous_stage eq ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
} else {
  read_db [file join $build $previous_stage.odb]
}

source [file join $root flow settings.tcl]
source [file join $root tools layout_options.tcl]
set_thread_count $threads
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Flops of the netlist map onto the scan twin of the same strength and QN polarity.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> strength vt]} {
    return SDFHx${strength}_ASAP7_75t_$vt
  }
  return ""
}

# CASE ANALYSIS AND LIMITS
# Both modes hold scan_en and test_mode constant by case analysis. The layout tool's timer gives a net that
# case analysis holds constant no slew at all, so its limit repair and its counts pass over the scan-enable
# and test-mode trees, which sign-off's electrical check times like any other net: on the reduced outline
# of run r40 a BUFx2 drove 39 scan-enable pins to 334 ps against the 320 ps limit, and the flow counted
# none. Limits are therefore repaired and counted with the constraints' case analysis lifted, and it is
# put back at once. A constraints file without case analysis, or a line that does not parse, stops the stage.
proc case_analysis_lines {} {
  set lines {}
  set file [open $::sdc_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_case_analysis\s} $line]} {
      lappend lines [string trim $line]
    }
  }
  close $file
  if {[llength $lines] == 0} {
    error "no set_case_analysis line in $::sdc_file"
  }
  return $lines
}

proc with_case_lifted {body} {
  set lines [case_analysis_lines]
  foreach line $lines {
    if {![regsub {^set_case_analysis\s+(0|1|zero|one|rise|fall|rising|falling)\s+(\[get_ports [^]]+\])$} $line {unset_case_analysis \2} lift]} {
      error "case analysis line not understood: $line"
    }
    uplevel #0 $lift
  }
  set code [catch {uplevel 1 $body} result options]
  foreach line $lines {
    uplevel #0 $line
  }
  return -options $options $result
}
