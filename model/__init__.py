"""Random-access detector bit-exact model"""
