# the top's power intent with the clamp enable taken at the wrong level
s/-isolation_sense low /-isolation_sense high /
