s/way_match\[k\] = set_valid\[k\] && tag_rdata\[k\] == {epoch, l1_tag};/way_match[k] = set_valid[k] \&\& tag_rdata[k] == ~{epoch, l1_tag};/
