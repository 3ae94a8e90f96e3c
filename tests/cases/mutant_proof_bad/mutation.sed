# The word compare of lane 1, bank 1 stuck at 1 in the same statement, so weight_west takes every odd
# word that bank returns on port 0
440s/&& return_word\[bank\]\[0\] == 2'd3)/\&\& ((lane == 1 \&\& bank == 1) || return_word[bank][0] == 2'd3))/
