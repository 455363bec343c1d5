# the project's own checks of the targets that the sign-off command does not measure
