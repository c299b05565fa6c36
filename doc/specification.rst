Padauk-REL specification
