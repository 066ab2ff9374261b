/^ *SDFH[^ ]* \\u_list_walker\.block_entry\[14\]\[5\]\$_DFFE_PP_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
