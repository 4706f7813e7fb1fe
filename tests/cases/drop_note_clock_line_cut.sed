0,/ports all/s/ spread *[0-9.]*$//
