# Parasitics at each corner

source [file join [file dirname [info script]] setup.tcl]

set odb_file $::env(EXTRACT_ODB)
set spef_prefix $::env(EXTRACT_SPEF)

step "Read $odb_file"
read_db $odb_file

step "Extract with the nominal rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef ${spef_prefix}_typ.spef

# Scale every capacitance by the file's unit, as sign-off does, at 1.12 slow and 0.88 fast
step "Write the slow and fast corners"
set in [open ${spef_prefix}_typ.spef]
set text [read $in]
close $in
dict for {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "no *C_UNIT 1 PF line in ${spef_prefix}_typ.spef"
    }
    set out [open ${spef_prefix}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    puts "$corner: capacitance unit $scale pF in [file tail ${spef_prefix}]_$corner.spef"
}
