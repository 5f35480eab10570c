# The drain does not wait while port_open is high
s/ && !bist_active && !port_open$/ \&\& !bist_active/
