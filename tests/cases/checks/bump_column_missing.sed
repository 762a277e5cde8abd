# the top's configuration without its easternmost VDD bump column, as if written for a narrower die
/\["M9", 266\.48, /d
