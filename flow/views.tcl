# ============================================================================
# views.tcl : hand-off views of the final database
# ============================================================================
source flow/settings.tcl

# One session writes one view set: the abstract and the constraints of one
# mode (VIEW_KIND abstract), or the timing model of one corner (VIEW_KIND
# timing). With several corners loaded, a fast model takes the slow
# clock-to-output delays and hides hold misses at the top.
set kind     $::env(VIEW_KIND)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

switch $::env(VIEW_CORNER) {
    SS { set libs $slow_libs }
    TT { set libs $::env(TYPICAL_LIBS) }
    FF { set libs $fast_libs }
}
foreach lib [concat $libs $macro_libs] { read_liberty $lib }

read_db $::env(OUT_DIR)/6_final.odb
source flow/rc.tcl
set_thread_count $threads

# The SPEF comes ahead of the constraints, because the port budgets take the
# mean clock arrival when the SDC is read.
read_spef $::env(OUT_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Keep-out in the abstract
# ----------------------------------------------------------------------------
# The abstract blocks each layer over the whole outline, the keep-out too.
# The chip places the DAC sampling-clock PLL in the keep-out, so each
# obstruction is cut to the outline less the keep-out.
proc open_keepout {lef} {
    global keepout_size
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set width  [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set keepout_x0 [expr {$width - $keepout_size}]
    set whole [format {RECT  0 0 %s %s ;} [string trimright [string trimright [format %.3f $width] 0] .] \
                   [string trimright [string trimright [format %.3f $height] 0] .]]

    set file [open $lef]
    set text [read $file]
    close $file
    set cut [format "RECT  0 0 %.3f %.3f ;\n     RECT  %.3f %.3f %.3f %.3f ;" \
                 $keepout_x0 $height $keepout_x0 $keepout_size $width $height]
    set count [regsub -all -- [string map {. \.} $whole] $text $cut text]
    if {!$count} { error "no whole-outline obstruction ($whole) in $lef" }
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    puts "abstract: $count obstructions cut round the keep-out"
}

# ----------------------------------------------------------------------------
# Abstract and constraints
# ----------------------------------------------------------------------------
# The written SDC holds the port budgets as numbers, so the chip's timing
# reads it without the sign-off helper.
if {$kind eq "abstract"} {
    write_sdc -digits 4 $view_dir/dpd_$::env(VIEW_MODE).sdc
    if {$::env(VIEW_MODE) eq "func"} {
        write_abstract_lef -bloat_occupied_layers $view_dir/dpd.lef
        open_keepout $view_dir/dpd.lef
    }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The SDC of this session has no set_driving_cell, which the model would
# otherwise count into every arc from the clock port.
if {$kind eq "timing"} {
    set corner [string tolower $::env(VIEW_CORNER)]
    write_timing_model -library_name dpd_$corner -cell_name dpd $view_dir/dpd_$corner.lib
}
