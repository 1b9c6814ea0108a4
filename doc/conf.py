project = "Barnstaple-DFE"
root_doc = "index"
extensions = []
exclude_patterns = ["_build"]
html_theme = "alabaster"

# the index lists the parts as plain text so that each page also parses with
# docutils alone, which has no toctree
suppress_warnings = ["toc.not_included"]
