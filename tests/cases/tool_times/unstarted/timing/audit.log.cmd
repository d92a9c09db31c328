cd /tmp && openroad -no_splash -exit audit.tcl
