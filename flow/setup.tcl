# Reduced ASAP7 technology without the SLVT implant

set kit [file join $env(FLOW_HOME) platforms asap7]
set out [expr {[llength $argv] ? [lindex $argv 0] : "build/platform"}]
set vts {R L}
set corners {SS TT FF}
set macros {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}

proc copy_into {source folder} {
    file mkdir $folder
    set target [file join $folder [file tail $source]]
    file copy -force $source $target
    return $target
}

proc gunzip_into {source folder} {
    file mkdir $folder
    set target [file join $folder [file rootname [file tail $source]]]
    set in [open $source rb]
    zlib push gunzip $in
    set text [read $in]
    close $in
    set out [open $target wb]
    puts -nonewline $out $text
    close $out
    return $target
}

# The platform is built beside the old one and then swapped in, so a run that reads it
# meanwhile never finds it half written.
set final [file normalize $out]
set out $final.new
file delete -force $out
file mkdir $out

# Technology, cell and macro LEF
set tech_lef [copy_into [file join $kit lef asap7_tech_1x_201209.lef] $out/lef]
set std_lefs {}
foreach vt $vts {
    lappend std_lefs [copy_into [file join $kit lef asap7sc7p5t_28_${vt}_1x_220121a.lef] $out/lef]
}
set macro_lefs {}
foreach macro $macros {
    lappend macro_lefs [copy_into [file join $kit lef $macro.lef] $out/lef]
}

# Liberty by corner
# The macros ship one typical view each, which stands in at every corner; the SDC derates it by 10%.
set macro_libs {}
foreach macro $macros {
    lappend macro_libs [copy_into [file join $kit lib NLDM $macro.lib] $out/lib]
}
array set libs {}
foreach corner $corners {
    set libs($corner) {}
    foreach vt $vts {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            set name [file join $kit lib NLDM asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz]
            lappend libs($corner) [gunzip_into $name $out/lib]
        }
        lappend libs($corner) [copy_into [file join $kit lib NLDM asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib] $out/lib]
    }
    lappend libs($corner) {*}$macro_libs
}

# Cell layouts and layer files
set gds {}
foreach vt $vts {
    lappend gds [copy_into [file join $kit gds asap7sc7p5t_28_${vt}_220121a.gds] $out/gds]
}
set lyp [copy_into [file join $kit KLayout asap7.lyp] $out]

# The stream-out technology lists the reduced LEF set by absolute path, so it works from any folder.
set in [open [file join $kit KLayout asap7.lyt]]
set lyt_text [read $in]
close $in
set lef_entries [join [lmap lef [list $tech_lef {*}$std_lefs {*}$macro_lefs] {string cat "<lef-files>" [string map [list $out $final] $lef] "</lef-files>"}] "\n   "]
regsub {<base-path>[^<]*</base-path>} $lyt_text "<base-path>$final</base-path>" lyt_text
regsub {<lef-files>[^<]*</lef-files>} $lyt_text $lef_entries lyt_text
set lyt $out/asap7.lyt
set channel [open $lyt w]
puts -nonewline $channel $lyt_text
close $channel

# Layer map for DEF and LEF streaming, taken from the technology's own table
regexp {<lefdef>.*?<layer-map>layer_map\(([^)]*)\)</layer-map>} $lyt_text -> map_entries
set layer_map $out/asap7.map
set channel [open $layer_map w]
foreach entry [split $map_entries ";"] {
    if {[regexp {'(\S+) : (\d+)/(\d+)'} $entry -> layer number datatype]} {
        puts $channel "$layer $number $datatype"
    }
}
close $channel

# Parasitic estimates
# The kit gives M8 and M9 no resistance, which stops power-grid analysis, so they get the extraction rules' values.
set rc_setup $out/setRC.tcl
set channel [open $rc_setup w]
puts $channel "source [file join $kit setRC.tcl]"
puts $channel "set_layer_rc -layer M8 -resistance 8.4E-03"
puts $channel "set_layer_rc -layer M9 -resistance 8.9E-03"
close $channel

# No SLVT file may reach the reduced platform
foreach file [glob -nocomplain -directory $out -type f * */*] {
    if {[regexp {_SL_|SLVT} [file tail $file]]} {
        error "SLVT file in the reduced platform: $file"
    }
}
foreach file [concat $std_lefs $libs(SS) $libs(TT) $libs(FF) $gds] {
    set channel [open $file r]
    set head [read $channel 2000000]
    close $channel
    if {[regexp {ASAP7_75t_SL\M} $head]} {
        error "SLVT cell in $file"
    }
}

# Settings for later scripts
# Paths count from the folder of platform.tcl, so a copied build folder keeps working.
proc here {files} {
    global out
    set words [lmap file $files {string cat "\$::platform(dir)/" [string range $file [string length $out]+1 end]}]
    return "\[list [join $words]\]"
}

set channel [open $out/platform.tcl w]
puts $channel "# Reduced ASAP7 platform, RVT and LVT only"
puts $channel {set ::platform(dir) [file dirname [file normalize [info script]]]}
puts $channel "# Technology LEF"
puts $channel "set ::platform(tech_lef) [here [list $tech_lef]]"
puts $channel "# Standard-cell LEF, RVT then LVT"
puts $channel "set ::platform(std_lefs) [here $std_lefs]"
puts $channel "# Macro LEF of the three memories"
puts $channel "set ::platform(macro_lefs) [here $macro_lefs]"
foreach corner $corners {
    puts $channel "# Liberty at $corner, cells first and the memories' typical views last"
    puts $channel "set ::platform(libs,$corner) [here $libs($corner)]"
}
puts $channel "# Liberty of the memories alone"
puts $channel "set ::platform(macro_libs) [here $macro_libs]"
puts $channel "# Threshold flavours present, by cell-name suffix"
puts $channel [list set ::platform(vts) $vts]
puts $channel "# Placement site"
puts $channel [list set ::platform(site) asap7sc7p5t]
puts $channel "# Well tap, also used as the end cap"
puts $channel [list set ::platform(tap_cell) TAPCELL_ASAP7_75t_R]
puts $channel "# Filler and decap cells, largest first"
puts $channel [list set ::platform(fill_cells) [concat {*}[lmap vt $vts {
    lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {string cat $cell _ASAP7_75t_ $vt}
}]]]
puts $channel "# Tie cells as {cell pin} for low and high"
puts $channel [list set ::platform(tie_cells) {{TIELOx1_ASAP7_75t_R L} {TIEHIx1_ASAP7_75t_R H}}]
puts $channel "# Cells kept out of synthesis and repair; DFFHQx4 and DFFLQx4 have no scan twin"
puts $channel [list set ::platform(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
puts $channel "# Scan flop that replaces each plain rising-edge flop"
puts $channel [list set ::platform(scan_flop) SDFHx1_ASAP7_75t_R]
puts $channel "# Cell GDS, RVT then LVT; the memories have no GDS"
puts $channel "set ::platform(gds) [here $gds]"
puts $channel "# Cells allowed to stay empty in the merged GDS"
puts $channel [list set ::platform(gds_allow_empty) {fake*}]
puts $channel "# KLayout technology and layer properties"
puts $channel "set ::platform(lyt) [here [list $lyt]]"
puts $channel "set ::platform(lyp) [here [list $lyp]]"
puts $channel "# Layer map, one 'layer number datatype' a line"
puts $channel "set ::platform(layer_map) [here [list $layer_map]]"
puts $channel "# Wire and layer RC for estimates before extraction"
puts $channel "set ::platform(rc_setup) [here [list $rc_setup]]"
puts $channel "# Extraction rules and routing tracks, read in place from the kit"
puts $channel [list set ::platform(rcx_rules) [file join $kit rcx_patterns.rules]]
puts $channel [list set ::platform(make_tracks) [file join $kit openRoad make_tracks.tcl]]
puts $channel "# Routing layers for signals and clocks; M8 and M9 carry power only"
puts $channel [list set ::platform(min_layer) M2]
puts $channel [list set ::platform(min_clock_layer) M4]
puts $channel [list set ::platform(max_layer) M7]
puts $channel "# Supply nets and the slow corner's voltage"
puts $channel [list set ::platform(power_net) VDD]
puts $channel [list set ::platform(ground_net) VSS]
puts $channel [list set ::platform(voltage,SS) 0.63]
puts $channel [list set ::platform(voltage,TT) 0.70]
puts $channel [list set ::platform(voltage,FF) 0.77]
close $channel

file delete -force $final
file rename $out $final
puts "reduced platform in $final"
