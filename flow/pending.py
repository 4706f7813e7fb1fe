"""Rows of the pending list: a key, white space and the reason."""


def read_pending(path):
    """Every row as key: (reason, line number)."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, *reason = text.split(None, 1)
            rows[key] = ((reason or [""])[0].strip(), number)
    return rows


def own_rows(path):
    """Rows whose key has no colon, the project's own checks, as key: reason; a row without a reason is an error."""
    rows = {}
    for key, (reason, number) in read_pending(path).items():
        if ":" in key:
            continue
        if not reason:
            raise ValueError(f"{path} line {number}: row {key} gives no reason")
        rows[key] = reason
    return rows
