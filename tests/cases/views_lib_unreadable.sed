/^    area : /s/ : / /
