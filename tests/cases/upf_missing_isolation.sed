# the top's power intent with no isolation strategy for u_tile5
/^# tile output clamps$/,/^}$/ s/^foreach tile {0 1 2 3 4 5 6 7} {$/foreach tile {0 1 2 3 4 6 7} {/
