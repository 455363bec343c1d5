import os


def write(path, check, figure, limit, passed):
    """one row of the summary: check, figure, limit, verdict"""
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    verdict = "pass" if passed else "MISS"
    with open(path, "w") as handle:
        handle.write("\t".join([check, figure, limit, verdict]) + "\n")
    print(f"{check}: {figure} (limit {limit}) {verdict}")
    return 0 if passed else 1
