# The drain does not wait for an outstanding load completion
s/ && out_empty && !load_complete;$/ \&\& out_empty;/
