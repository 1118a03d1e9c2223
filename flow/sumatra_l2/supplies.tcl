# The DEF that the route stage reads carries no global connection rules, so the
# grid's rules are given again for the cells that the stage adds.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
