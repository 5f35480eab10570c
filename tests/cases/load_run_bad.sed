# The drain does not wait for an outstanding load completion
/ && out_empty$/{N;s/ && out_empty\n *&& !load_complete;$/ \&\& out_empty;/}
