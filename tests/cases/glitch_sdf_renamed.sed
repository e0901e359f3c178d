# every cell of the file under an instance that the tile lacks
s/(INSTANCE \([^)]\)/(INSTANCE u_missing\/\1/
