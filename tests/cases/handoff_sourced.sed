# Source the sign-off installation's SDC helpers after the design line
/^current_design /a source /opt/signoff/sdc.tcl
