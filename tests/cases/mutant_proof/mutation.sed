# return_here[21], which is return_here[1][1][0], stuck at 1 where weight_west is loaded (a survivor of
# the mutant check)
440s/if (return_here\[lane\]\[bank\]\[0\] && /if (((lane == 1 \&\& bank == 1) || return_here[lane][bank][0]) \&\& /
