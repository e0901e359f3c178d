# every toggle count ten times over
s/(TC \([0-9][0-9]*\))/(TC \10)/g
