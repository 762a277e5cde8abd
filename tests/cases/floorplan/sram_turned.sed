/^ *- u_bank0\.u_macro /{
s/) FN ;/) MIRRORED ;/
s/) N ;/) FN ;/
s/) MIRRORED ;/) N ;/
s/) FS ;/) MIRRORED ;/
s/) S ;/) FS ;/
s/) MIRRORED ;/) S ;/
}
