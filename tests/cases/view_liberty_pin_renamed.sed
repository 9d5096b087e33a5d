# bad SS timing model for the view check: rsp0_valid renamed
s/pin("rsp0_valid")/pin("rsp0_valid_renamed")/
