# BIST_DONE clears when the drain ends and the March test starts, not where the start is accepted
/if (bist_request && !bist_pending && !bist_active) begin/,/^ *end$/{/bist_done <= 1'b0;/d}
s/^\( *\)bist_start <= 1'b1;$/&\n\1bist_done <= 1'b0;/
