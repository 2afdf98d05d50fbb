# Corner parasitics

# Extract the routed wires once with the kit's nominal rules and write one SPEF for each
# corner of scales, with ground and coupling capacitance scaled by the corner's factor and
# resistance left nominal, as sign-off reads the rules. Extraction drops the router's
# patches from the database in memory, so a session that calls this must not write its
# database afterwards.
proc write_corner_spefs {rules scales spef_prefix} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules

    # adjust_rc sets factors on the extracted values, not on those of the last call
    dict for {corner scale} $scales {
        adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
        write_spef ${spef_prefix}_$corner.spef
        puts "parasitics at $corner: capacitance times $scale, ${spef_prefix}_$corner.spef"
    }
}
