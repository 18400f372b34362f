# The list keeps its header and loses every spare, so that the file is present and not empty.
2,$d
